#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = {"WC": "SS", "BC": "FF"}


def read(path):
    if not path.exists():
        sys.exit(f"missing report {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"empty report {path}")
    return rows


def path_class(row):
    start = row["start"]
    end = row["end"]
    if row["end_kind"] == "pin" and end.endswith("/SI"):
        return "scan links"
    if row["start_kind"] == "port" and start.startswith("scan_in"):
        return "scan links"
    if row["start_kind"] == "port" and start.startswith("cmt_"):
        return "commit inputs"
    if re.match(r"u_(slice\d|tracker)/", start) or re.match(r"u_(slice\d|tracker)/", end):
        return "partition ports"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "other ports"
    return "top-internal"


def region(x, y, slice_x, south_y):
    if x < slice_x:
        return "west strip"
    if y < south_y:
        return "south band"
    return "channels"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--slice-x", type=float, default=12.096)
    parser.add_argument("--south-y", type=float, default=10.368)
    parser.add_argument("--band", type=float, default=25.0)
    args = parser.parse_args()

    for corner, name in CORNERS.items():
        registers = read(args.folder / f"registers_{corner}.csv")
        chains = read(args.folder / f"hold_chains_{corner}.csv")
        own = [row for row in registers if row["clock"] == "clk" and not row["master"].startswith(("sdu_", "ICG"))]
        gates = [float(row["arrival_ps"]) for row in registers if row["master"].startswith("ICG")]
        partitions = [row for row in registers if row["master"].startswith("sdu_")]
        arrivals = [float(row["arrival_ps"]) for row in own]
        print(f"== {name}")
        print(f"top clk registers {len(own)}: mean {statistics.mean(arrivals):.1f} ps, "
              f"min {min(arrivals):.1f}, max {max(arrivals):.1f}, spread {max(arrivals) - min(arrivals):.1f} ps")
        if gates:
            print(f"clock gates {len(gates)}: arrival {min(gates):.1f} to {max(gates):.1f} ps")
        groups = defaultdict(list)
        for row in own:
            x, y = float(row["x_um"]), float(row["y_um"])
            area = region(x, y, args.slice_x, args.south_y)
            if area == "west strip":
                area = f"west strip y {int(y // args.band * args.band):3d}-{int(y // args.band * args.band + args.band):3d}"
            groups[area].append(float(row["arrival_ps"]))
        for area in sorted(groups):
            values = groups[area]
            print(f"  {area:28s} {len(values):5d} registers, arrival {min(values):6.1f} to {max(values):6.1f}, mean {statistics.mean(values):6.1f}")
        for row in partitions:
            print(f"  {row['instance']:28s} clock pin {float(row['arrival_ps']):6.1f} ps")

        counts = defaultdict(int)
        chain_counts = defaultdict(int)
        skews = defaultdict(list)
        seen = set()
        for row in chains:
            key = (row["start"], row["hold_buffers"])
            kind = path_class(row)
            chain_counts[kind] += 1
            if key not in seen:
                counts[kind] += int(row["hold_buffers"])
                seen.add(key)
            if row["start_arrival_ps"] and row["end_arrival_ps"]:
                skews[kind].append(float(row["end_arrival_ps"]) - float(row["start_arrival_ps"]))
        total = sum(counts.values())
        print(f"hold buffers {total} on {len(chains)} chain ends")
        for kind in sorted(counts):
            line = f"  {kind:16s} {counts[kind]:5d} buffers, {chain_counts[kind]:5d} ends"
            if skews[kind]:
                line += f", capture minus launch clock {statistics.mean(skews[kind]):6.1f} ps mean, {max(skews[kind]):6.1f} max"
            print(line)


if __name__ == "__main__":
    main()
