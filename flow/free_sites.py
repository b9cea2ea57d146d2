#!/usr/bin/env python3
"""Longest run of free sites in each placement row of a window of a routed DEF.

Fill and decap cells count as free, as for the spare stage; every other cell, taps
included, occupies its sites. Cell widths come from the LEFs given. Prints, for each
y range given, the number of rows, the longest free run in sites, and how many rows
have at least each of the widths asked for.

  python3 flow/free_sites.py --def build/layout_900/sdu_top/spared.def \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef ... \
      --x-min 170 --range 18.6:66.7 --range 94.2:142.3 --width 20 --width 25
"""
import argparse
import collections
import re
import sys

FREE = re.compile(r"FILLER|DECAP")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY", line)
                if found and macro:
                    sizes[macro] = float(found.group(1))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--x-min", type=float, default=0.0, help="rows that start at or right of this x, um")
    parser.add_argument("--x-max", type=float, default=1e9, help="rows that start left of this x, um")
    parser.add_argument("--range", action="append", required=True, help="y range LOW:HIGH in um")
    parser.add_argument("--width", type=int, action="append", default=[], help="a cell width in sites")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text:
        sys.exit(f"free_sites: {args.def_file} has no units or no components")
    dbu = int(units.group(1))
    rows = [(int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
            for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    rows = [r for r in rows if args.x_min * dbu <= r[0] < args.x_max * dbu]
    if not rows:
        sys.exit("free_sites: no row in the window")

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    taken = collections.defaultdict(list)
    row_ys = {r[1] for r in rows}
    for found in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        master, x, y = found.group(2), int(found.group(3)), int(found.group(4))
        if y not in row_ys or FREE.search(master):
            continue
        if master not in sizes:
            sys.exit(f"free_sites: no LEF size for {master} ({found.group(1)}) in a row of the window")
        taken[y].append((x, x + round(sizes[master] * dbu)))

    runs = []
    for x0, y, count, step in sorted(rows, key=lambda r: r[1]):
        x1 = x0 + count * step
        cursor, longest = x0, 0
        for start, end in sorted(c for c in taken[y] if c[1] > x0 and c[0] < x1):
            longest = max(longest, (start - cursor) // step)
            cursor = max(cursor, end)
        runs.append((y / dbu, max(longest, (x1 - cursor) // step)))

    for window in args.range:
        low, high = (float(v) for v in window.split(":"))
        inside = [run for y, run in runs if low <= y <= high]
        if not inside:
            sys.exit(f"free_sites: no row between y {low} and {high}")
        counts = ", ".join(f"{sum(1 for r in inside if r >= w)} with {w} or more" for w in args.width)
        print(f"y {low} to {high} um: {len(inside)} rows, longest free run {max(inside)} sites"
              + (f"; rows {counts}" if counts else ""))


if __name__ == "__main__":
    main()
