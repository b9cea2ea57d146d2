#!/usr/bin/env python3
"""Derive the partition outlines and the die of Balsam-SDU from the synthesized netlists.

Writes flow/outline.mk, which the layout configurations of all three levels include.
"""

import argparse
import math
import os
import re
import sys

SLICE_UTILIZATION = 0.52
TRACKER_UTILIZATION = 0.50
SLICES = 4

# Top-level margins in um. East of the slices and north of the tracker the core runs to
# within EDGE_MARGIN of the die, so that the bank and L2 ports get their port buffers in
# rows between the partition pins and the die pins.
WEST_STRIP = 12.0
CHANNEL = 10.8
CHANNEL_MAX = 12.0
NORTH_GAP = 2.4
EAST_GAP = 2.4
SOUTH_BAND_MIN = 9.0
TOP_CORE_MARGIN = 1.08
EDGE_MARGIN = 0.54

# the slice stacks its line-buffer SRAMs two high, with a keep-out above and below
SRAM_HEIGHT = 28.0
SLICE_HEIGHT_MIN = 2 * SRAM_HEIGHT + 6.0

# grids in um: sites and row pairs inside a partition, and an origin grid on which the
# M4 to M7 tracks of a partition fall on the top's tracks
SITE = 0.054
ROW_PAIR = 0.54
ORIGIN_GRID = 0.192

# a third of each partition's M6 tracks is left to the top
M6_PITCH = 0.064
M6_BAND_PERIOD = 96 * M6_PITCH
M6_BAND_WIDTH = 32 * M6_PITCH
M6_BAND_OFFSET = 22 * M6_PITCH

SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFHQx4": "SDFHx4",
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def netlist_areas(path, sizes):
    """Standard-cell and macro area of one flat netlist, flops counted as their scan twins."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    cells = 0.0
    macros = 0.0
    count = 0
    unknown = set()
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            base, _, flavor = master.partition("_ASAP7_75t_")
            if base in SCAN_TWIN and flavor:
                master = f"{SCAN_TWIN[base]}_ASAP7_75t_{flavor}"
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if master.startswith("fakeregfile"):
                macros += width * height
            else:
                cells += width * height
                count += 1
    return cells, macros, count, unknown


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def solve(slice_core, tracker_core):
    """Smallest partition width for which the stack fits a die twice as tall as wide."""
    west = snap_up(WEST_STRIP, ORIGIN_GRID)
    width = snap_down(math.sqrt((tracker_core + SLICES * slice_core) / 2.0), SITE)
    while True:
        slice_height = max(snap_up(slice_core / width, ROW_PAIR), snap_up(SLICE_HEIGHT_MIN, ROW_PAIR))
        tracker_height = snap_up(tracker_core / width, ROW_PAIR)
        die_width = snap_up(west + width + EAST_GAP, 2 * ORIGIN_GRID)
        die_height = 2 * die_width

        tracker_y = snap_down(die_height - NORTH_GAP - tracker_height, ORIGIN_GRID)
        slice_y = []
        above = tracker_y
        for _ in range(SLICES):
            y = snap_down(above - CHANNEL - slice_height, ORIGIN_GRID)
            slice_y.append(y)
            above = y
        if slice_y[-1] >= SOUTH_BAND_MIN:
            return {
                "west": west,
                "width": width,
                "slice_height": slice_height,
                "tracker_height": tracker_height,
                "die_width": die_width,
                "die_height": die_height,
                "tracker_y": tracker_y,
                "slice_y": slice_y,
            }
        width = round(width + SITE, 3)


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="synthesized netlist of sdu_slice")
    parser.add_argument("--tracker", required=True, help="synthesized netlist of sdu_tracker")
    parser.add_argument("--top", required=True, help="synthesized netlist of sdu_top")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "outline.mk"))
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [
        os.path.join(platform, name)
        for name in (
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeregfile_64x64.lef",
        )
    ]
    sizes = read_lef_sizes(lefs)

    figures = {}
    for level, path in (("slice", args.slice), ("tracker", args.tracker), ("top", args.top)):
        cells, macros, count, unknown = netlist_areas(path, sizes)
        unknown -= {"sdu_slice", "sdu_tracker"}
        if unknown:
            sys.exit(f"{path}: no LEF size for {', '.join(sorted(unknown))}")
        figures[level] = (cells, macros, count)

    slice_cells, slice_macros, _ = figures["slice"]
    tracker_cells, _, _ = figures["tracker"]
    slice_core = (slice_cells + slice_macros) / SLICE_UTILIZATION
    tracker_core = tracker_cells / TRACKER_UTILIZATION
    plan = solve(slice_core, tracker_core)

    width = plan["width"]
    slice_height = plan["slice_height"]
    tracker_height = plan["tracker_height"]
    west = plan["west"]
    die_width = plan["die_width"]
    die_height = plan["die_height"]

    channels = [plan["tracker_y"] - (plan["slice_y"][0] + slice_height)]
    for k in range(1, SLICES):
        channels.append(plan["slice_y"][k - 1] - (plan["slice_y"][k] + slice_height))
    if max(channels) > CHANNEL_MAX:
        sys.exit(f"channel of {max(channels):.3f} um exceeds {CHANNEL_MAX} um")

    slice_util = (slice_cells + slice_macros) / (width * slice_height)
    tracker_util = tracker_cells / (width * tracker_height)
    top_cells = figures["top"][0]
    core_top = TOP_CORE_MARGIN + snap_down(die_height - EDGE_MARGIN - TOP_CORE_MARGIN, ROW_PAIR / 2)
    core_east = TOP_CORE_MARGIN + snap_down(die_width - EDGE_MARGIN - TOP_CORE_MARGIN, SITE)
    top_core = (core_east - TOP_CORE_MARGIN) * (core_top - TOP_CORE_MARGIN)
    top_free = top_core - width * (tracker_height + SLICES * slice_height)
    top_util = top_cells / top_free

    origins = " ".join(f"{fmt(west)} {fmt(y)}" for y in plan["slice_y"])
    lines = [
        "# written by flow/floorplan.py from the synthesized netlists; rerun it when the netlists change",
        f"# slice: {figures['slice'][2]} cells of {slice_cells:.1f} um2 with scan flops, SRAMs {slice_macros:.1f} um2, "
        f"utilization {100 * slice_util:.1f}%",
        f"# tracker: {figures['tracker'][2]} cells of {tracker_cells:.1f} um2 with scan flops, "
        f"utilization {100 * tracker_util:.1f}%",
        f"# top: {figures['top'][2]} cells of {top_cells:.1f} um2 with scan flops, "
        f"{100 * top_util:.1f}% of the core outside the partitions",
        f"# channels {', '.join(fmt(c) for c in channels)} um, south band {fmt(plan['slice_y'][-1])} um",
        "",
        f"export SLICE_WIDTH = {fmt(width)}",
        f"export SLICE_HEIGHT = {fmt(slice_height)}",
        f"export TRACKER_WIDTH = {fmt(width)}",
        f"export TRACKER_HEIGHT = {fmt(tracker_height)}",
        f"export TOP_WIDTH = {fmt(die_width)}",
        f"export TOP_HEIGHT = {fmt(die_height)}",
        f"export TOP_CORE_AREA = {fmt(TOP_CORE_MARGIN)} {fmt(TOP_CORE_MARGIN)} "
        f"{fmt(core_east)} {fmt(core_top)}",
        f"export TOP_TRACKER_ORIGIN = {fmt(west)} {fmt(plan['tracker_y'])}",
        f"export TOP_SLICE_ORIGINS = {origins}",
        f"export M6_BAND_PERIOD = {fmt(M6_BAND_PERIOD)}",
        f"export M6_BAND_WIDTH = {fmt(M6_BAND_WIDTH)}",
        f"export M6_BAND_OFFSET = {fmt(M6_BAND_OFFSET)}",
        f"export SLICE_TARGET_UTILIZATION = {SLICE_UTILIZATION}",
        f"export TRACKER_TARGET_UTILIZATION = {TRACKER_UTILIZATION}",
        f"export CHANNEL_MAX = {fmt(CHANNEL_MAX)}",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
