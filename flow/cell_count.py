#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells added by the layout flow are told apart by the names that each step gives them.
CLASSES = [
    ("fill", re.compile(r"^(FILLER|DECAP|FILLERxp)")),
    ("taps", re.compile(r"^(TAP|PHY_|WELLTAP)")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clone|sram_clock_buffer|cts)")),
    ("hold repair", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("timing and slew repair", re.compile(r"^(rebuffer|load_slew|wire|split|max_length|fanout|gain|repair|place)\d")),
    ("scan stitching", re.compile(r"(_input_buffer|_output_buffer|_gate)$")),
]


def classify(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("fakeregfile", "fakeram", "sdu_")):
        return "macros"
    if master.startswith("TIE"):
        return "tie cells"
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return "synthesis"


def count(path):
    counts = Counter()
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                counts[classify(name, match.group(2))] += 1
    if not counts:
        sys.exit(f"no components in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="NAME=DEF[:COPIES]")
    args = parser.parse_args()
    total = Counter()
    labels = ["synthesis", "clock tree", "hold repair", "timing and slew repair", "port buffers",
              "scan stitching", "tie cells", "taps", "fill"]
    print("level," + ",".join(labels) + ",cells without fill")
    for item in args.levels:
        name, _, rest = item.partition("=")
        path, _, copies = rest.partition(":")
        counts = count(Path(path))
        unknown = set(counts) - set(labels) - {"macros"}
        if unknown:
            sys.exit(f"unclassed cells in {path}: {unknown}")
        cells = sum(counts[label] for label in labels if label != "fill")
        print(f"{name}," + ",".join(str(counts[label]) for label in labels) + f",{cells}")
        for label in labels:
            total[label] += counts[label] * int(copies or 1)
    cells = sum(total[label] for label in labels if label != "fill")
    print("total," + ",".join(str(total[label]) for label in labels) + f",{cells}")


if __name__ == "__main__":
    main()
