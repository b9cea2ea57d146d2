#!/usr/bin/env python3
"""Compare a level's pin orders by edge with those that its neighbours were laid out from.

Each edge file of the old folder must have its file in the new one, with every old pin in the
same order and with the same direction, layer, place and size. A port that has become a bus
keeps its old row on the bit that --renamed names. A pin that is new on an edge is allowed
only where its name matches --added, and a new file, an unread row or a missing column fails.
The summary of the edges must be the old one but for each edge's count of pins, which must be
the count of its file.

    compare_pin_orders.py --new NEW_DIR --old OLD_DIR [--renamed OLD=NEW ...] [--added REGEX]
"""
import argparse
import csv
import os
import re
import sys

COLUMNS = ["bus", "bit", "direction", "layer", "x", "y", "width", "depth"]
SUMMARY = "edges.csv"
SUMMARY_COLUMNS = ["design", "edge", "file", "pins", "from_x", "from_y", "to_x", "to_y", "die_width", "die_height"]


def read_summary(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != SUMMARY_COLUMNS or any(len(row) != len(SUMMARY_COLUMNS) for row in rows[1:]):
        raise ValueError(f"{path}: not a summary of edges")
    return rows[1:]


def read_edge(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != COLUMNS:
        raise ValueError(f"{path}: header is not {','.join(COLUMNS)}")
    pins = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS) or not row[0]:
            raise ValueError(f"{path}:{number}: not read: {','.join(row)}")
        name = f"{row[0]}[{row[1]}]" if row[1] else row[0]
        pins.append((name, tuple(row[2:])))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--renamed", action="append", default=[], metavar="OLD=NEW")
    parser.add_argument("--added", metavar="REGEX")
    args = parser.parse_args()
    renamed = dict(pair.split("=", 1) for pair in args.renamed)

    failures = []
    old_files = sorted(name for name in os.listdir(args.old) if name.endswith(".csv"))
    new_files = sorted(name for name in os.listdir(args.new) if name.endswith(".csv"))
    if not old_files:
        failures.append(f"no pin order files in {args.old}")
    for name in sorted(set(new_files) - set(old_files)):
        failures.append(f"{name} is new")
    counts = {}
    for name in old_files:
        if name not in new_files:
            failures.append(f"{name} is missing")
            continue
        if name == SUMMARY:
            continue
        try:
            old = [(renamed.get(pin, pin), fields) for pin, fields in read_edge(os.path.join(args.old, name))]
            new = read_edge(os.path.join(args.new, name))
        except ValueError as error:
            failures.append(str(error))
            continue
        added = [pin for pin, _ in new if args.added and re.fullmatch(args.added, pin)
                 and pin not in {old_pin for old_pin, _ in old}]
        kept = [(pin, fields) for pin, fields in new if pin not in added]
        if kept != old:
            first = next((index for index, (a, b) in enumerate(zip(kept, old)) if a != b), min(len(kept), len(old)))
            failures.append(f"{name}: the old pins differ from row {first + 2} on "
                            f"({len(kept)} kept, {len(old)} old)")
        counts[name] = len(new)
        print(f"{name}: {len(new)} pins, {len(old)} old, {len(added)} new as allowed")

    if SUMMARY in old_files and SUMMARY in new_files:
        try:
            old = read_summary(os.path.join(args.old, SUMMARY))
            new = read_summary(os.path.join(args.new, SUMMARY))
            if [row[:3] + row[4:] for row in new] != [row[:3] + row[4:] for row in old]:
                failures.append(f"{SUMMARY}: the edges differ")
            for row in new:
                if row[2] not in counts or int(row[3]) != counts[row[2]]:
                    failures.append(f"{SUMMARY}: {row[1]} gives {row[3]} pins, its file {counts.get(row[2])}")
        except ValueError as error:
            failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"same pin orders with the new pins allowed: {args.new} and {args.old}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
