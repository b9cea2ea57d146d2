#!/usr/bin/env python3
"""Sort the failing setup endpoints of a flat timing session into classes.

Reads setup_paths.tsv (flow/scripts/path_list.tcl: the worst path to each failing endpoint)
and gives, for each class, the worst slack, the number of endpoints, the logic depth of the
worst path and the deepest one, and where the worst path's time goes: cells, wires, and the
clock's capture arrival against its launch. The classes follow the architecture's list of
where the cycle goes:

    l2_outputs      the tracker's L2 request outputs to the top's l2_* pins
    top_ports       other paths from or to a top-level port
    release         tracker to slice: grants, revokes, close and hold masks, the release mask
    partition_ports other paths from one level to another
    sram_address    paths that end at an SRAM's pins (address, data in, enables)
    sram_output     paths that start at an SRAM's outputs
    pick_loop       the slice's store queue, register to register (pick, clear, pick)
    epoch_loop      the tracker's epoch counts, register to register (count, count, zero detect)
    request_order   the tracker's paths into a bank's registered oldest-epoch class
    other           the rest, by level and unit

    path_classes.py --paths DIR/func/SS/setup_paths.tsv --out DIR/classes.tsv
"""
import argparse
import csv
import re
import sys
from collections import OrderedDict
from pathlib import Path

CLASSES = ["l2_outputs", "top_ports", "release", "partition_ports", "sram_address", "sram_output",
           "pick_loop", "epoch_loop", "request_order", "other"]
SRAM = "fakeregfile"


def scope(pin):
    if "/" not in pin:
        return "port"
    first = pin.split("/", 1)[0]
    if re.fullmatch(r"u_slice\d", first):
        return "slice"
    if first == "u_tracker":
        return "tracker"
    return "top"


def unit(pin):
    """The first unit below the level: u_queue, g_bank[1].u_bank, u_epochs, u_commit ..."""
    if "/" not in pin:
        return pin
    parts = pin.split("/")
    inner = parts[1] if scope(pin) in ("slice", "tracker") else parts[0]
    match = re.match(r"((?:g_\w+\[\d+\]\.)?u_\w+)", inner)
    if match:
        return match.group(1)
    # a register of the level itself, by its name without bit index, cell suffix or pin
    return re.sub(r"\[\d+\]", "", inner.split("$")[0].split(".")[0])


def classify(row):
    start, end = row["start"], row["end"]
    start_scope, end_scope = scope(start), scope(end)
    if end_scope == "port" and end.startswith("l2_"):
        return "l2_outputs", ""
    if "port" in (start_scope, end_scope):
        return "top_ports", ""
    if start_scope == "tracker" and end_scope == "slice":
        return "release", ""
    if start_scope != end_scope or (start_scope == "slice" and start.split("/")[0] != end.split("/")[0]):
        return "partition_ports", ""
    if SRAM in row["end_cell"]:
        return "sram_address", f"{start_scope} {unit(start)} -> {unit(end)}"
    if SRAM in row["start_cell"]:
        return "sram_output", f"{start_scope} {unit(start)} -> {unit(end)}"
    if start_scope == "slice" and unit(start) == "u_queue" and unit(end) == "u_queue":
        return "pick_loop", ""
    if start_scope == "tracker" and unit(start) == "u_epochs" and unit(end) == "u_epochs":
        return "epoch_loop", ""
    if end_scope == "tracker" and re.search(r"g_bank\[\d+\]\.u_bank\.class_q", end):
        return "request_order", ""
    return "other", f"{start_scope} {unit(start)} -> {end_scope} {unit(end)}"


def cause(row):
    cell, wire = float(row["cell_ps"]), float(row["wire_ps"])
    skew = float(row["capture_ps"]) - float(row["launch_ps"])
    if SRAM in row["end_cell"]:
        return "SRAM setup"
    if SRAM in row["start_cell"]:
        return "SRAM clock-to-output"
    if skew < -30:
        return "clock"
    if wire > 0.4 * (cell + wire):
        return "wire"
    return "cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.paths.is_file():
        print(f"path_classes: no {args.paths}", file=sys.stderr)
        return 2
    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = ["slack_ps", "start", "start_cell", "end", "end_cell", "depth", "cell_ps", "wire_ps",
              "launch_ps", "capture_ps"]
    for number, row in enumerate(rows, 2):
        if any(row.get(key) in (None, "") for key in needed):
            print(f"path_classes: line {number} of {args.paths} is incomplete", file=sys.stderr)
            return 2

    groups = OrderedDict((name, []) for name in CLASSES)
    others = {}
    for row in rows:
        name, detail = classify(row)
        groups[name].append(row)
        if detail:
            others.setdefault(f"{name}: {detail}", []).append(row)

    header = ["class", "endpoints", "worst_ps", "depth_worst", "depth_max", "cell_ps", "wire_ps",
              "skew_ps", "cause", "worst_start", "worst_end"]
    lines = []
    for name, members in list(groups.items()) + [(f"  {key}", value) for key, value in
                                                  sorted(others.items(), key=lambda item: float(min(
                                                      float(r["slack_ps"]) for r in item[1])))]:
        if not members:
            if not name.startswith("  "):
                lines.append([name, "0", "", "", "", "", "", "", "", "", ""])
            continue
        worst = min(members, key=lambda r: float(r["slack_ps"]))
        skew = float(worst["capture_ps"]) - float(worst["launch_ps"])
        lines.append([name, str(len(members)), worst["slack_ps"], worst["depth"],
                      str(max(int(r["depth"]) for r in members)), worst["cell_ps"], worst["wire_ps"],
                      f"{skew:.1f}", cause(worst), worst["start"], worst["end"]])
    with open(args.out, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for line in lines:
            handle.write("\t".join(line) + "\n")
    print(f"{len(rows)} failing setup endpoints in {args.paths}")
    print(f"{'class':60} {'ends':>6} {'worst':>7} {'depth':>5} {'max':>4} {'cells':>7} {'wires':>6} "
          f"{'skew':>6}  cause")
    for line in lines:
        print(f"{line[0][:60]:60} {line[1]:>6} {line[2]:>7} {line[3]:>5} {line[4]:>4} {line[5]:>7} "
              f"{line[6]:>6} {line[7]:>6}  {line[8]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
