#!/usr/bin/env python3
"""Places clusters of spare cells in the free sites of a routed level, where fill stands."""

import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets as targets  # noqa: E402

# kind, master stem and count of a regular cluster; a dense cluster holds one of each kind
MIX = [
    ("dff", "SDFHx1", 1),
    ("xor2", "XOR2x2", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("buf", "BUFx4f", 2),
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("inv", "INVx2", 2),
]
TIE = "TIELOx1"
VT_SUFFIX = {"regular": "_ASAP7_75t_R", "dense": "_ASAP7_75t_SL"}


def read_rows_and_cells(path, library):
    """Rows as (y, x_start, x_end, orient, site width), and the boxes of every cell but the fill."""
    rows = []
    occupied = []
    fill = []
    dbu = None
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y, orient, count, step = int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])
                rows.append((y, x, x + count * step, orient, step))
            elif re.match(r"^COMPONENTS\b", stripped):
                section = "COMPONENTS"
            elif stripped.startswith("END COMPONENTS"):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                     statement.strip())
                    statement = ""
                    if not match:
                        continue
                    name, master, x, y, orient = match.groups()
                    macro = library["macros"].get(master)
                    if macro is None or "size" not in macro:
                        raise SystemExit(f"spare_plan: master {master} of {name} is in no LEF")
                    width = round(macro["size"][0] * dbu)
                    height = round(macro["size"][1] * dbu)
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = (int(x), int(y), int(x) + width, int(y) + height)
                    if macro.get("class", "").startswith("CORE SPACER"):
                        fill.append((name, box))
                    else:
                        occupied.append((name, box))
    if dbu is None or not rows:
        raise SystemExit(f"spare_plan: no units or rows in {path}")
    return dbu, rows, occupied, fill


class FreeSites:
    """Free intervals of each row, on the site grid."""

    def __init__(self, rows, occupied):
        self.rows = sorted(rows)
        self.height = {}
        self.gaps = []
        by_y = {}
        for index, (y, x0, x1, orient, step) in enumerate(self.rows):
            by_y.setdefault(y, []).append(index)
        row_ys = sorted(by_y)
        blocked = [[] for _ in self.rows]
        for _, (bx0, by0, bx1, by1) in occupied:
            first = bisect.bisect_left(row_ys, by0 - 1000)
            for y in row_ys[first:]:
                if y >= by1:
                    break
                for index in by_y[y]:
                    row_y, x0, x1, _, _ = self.rows[index]
                    row_top = row_y + 270
                    if by0 < row_top and row_y < by1 and bx0 < x1 and x0 < bx1:
                        blocked[index].append((bx0, bx1))
        for index, (y, x0, x1, orient, step) in enumerate(self.rows):
            gaps = []
            start = x0
            for bx0, bx1 in sorted(blocked[index]):
                if bx0 > start:
                    gaps.append([start, min(bx0, x1)])
                start = max(start, bx1)
            if start < x1:
                gaps.append([start, x1])
            self.gaps.append([gap for gap in gaps if gap[1] > gap[0]])
        self.row_y = [row[0] for row in self.rows]

    def nearest_row(self, y):
        return bisect.bisect_left(self.row_y, y)

    def best_spot(self, width, tx, ty, limit):
        """The site nearest to (tx, ty) for a cell of this width, by the distance of its centre."""
        best = None
        start = self.nearest_row(ty - limit)
        for index in range(start, len(self.rows)):
            y, x0, _, orient, step = self.rows[index]
            dy = abs(y + 135 - ty)
            if y - 135 > ty + limit:
                break
            if best is not None and dy >= best[0]:
                continue
            for gap_index, (g0, g1) in enumerate(self.gaps[index]):
                if g1 - g0 < width:
                    continue
                x = tx - width // 2
                x = min(max(x, g0), g1 - width)
                x = x0 + ((x - x0) // step) * step
                if x < g0:
                    x += step
                if x + width > g1:
                    continue
                distance = dy + abs(x + width // 2 - tx)
                if best is None or distance < best[0]:
                    best = (distance, index, gap_index, x)
        return best

    def take(self, index, gap_index, x, width, log=None):
        if log is not None:
            log.append((index, list(self.gaps[index])))
        g0, g1 = self.gaps[index][gap_index]
        pieces = [piece for piece in ([g0, x], [x + width, g1]) if piece[1] > piece[0]]
        self.gaps[index][gap_index:gap_index + 1] = pieces

    def near_rows(self, tx, ty, distance):
        """Whether some row site lies within this Manhattan distance of the point."""
        start = self.nearest_row(ty - distance - 270)
        for index in range(start, len(self.rows)):
            y, x0, x1, _, _ = self.rows[index]
            if y - 270 > ty + distance:
                break
            dy = max(0, abs(y + 135 - ty))
            dx = 0 if x0 <= tx <= x1 else min(abs(tx - x0), abs(tx - x1))
            if dx + dy <= distance:
                return True
        return False


class Nearest:
    """Manhattan distance to the nearest of a set of points, by buckets."""

    def __init__(self, bucket=10000):
        self.bucket = bucket
        self.points = {}

    def add(self, point):
        key = (int(point[0] // self.bucket), int(point[1] // self.bucket))
        self.points.setdefault(key, []).append(point)

    def remove(self, point):
        key = (int(point[0] // self.bucket), int(point[1] // self.bucket))
        self.points[key].remove(point)

    def distance(self, x, y):
        if not self.points:
            return float("inf")
        gx, gy = int(x // self.bucket), int(y // self.bucket)
        best = float("inf")
        ring = 0
        while ring <= 400:
            if ring == 0:
                keys = [(gx, gy)]
            else:
                keys = [(gx + i, gy + j) for i in range(-ring, ring + 1) for j in (-ring, ring)]
                keys += [(gx + i, gy + j) for i in (-ring, ring) for j in range(-ring + 1, ring)]
            for key in keys:
                for px, py in self.points.get(key, ()):
                    best = min(best, abs(px - x) + abs(py - y))
            if best <= ring * self.bucket:
                break
            ring += 1
        return best


def lattice(x0, y0, x1, y1, pitch):
    """Points of a square lattice turned by 45 degrees: every point lies within one pitch of one
    of them by Manhattan distance."""
    points = []
    columns = int((x1 - x0) / pitch) + 2
    lines = int((y1 - y0) / pitch) + 2
    for j in range(lines):
        for i in range(columns):
            if (i + j) % 2 == 0:
                points.append((x0 + i * pitch, y0 + j * pitch))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions (top)")
    parser.add_argument("--slack", required=True, help="worst setup slack of each cell, from the routed level")
    parser.add_argument("--dense-pitch", type=float, default=3.6, help="dense lattice pitch (um)")
    parser.add_argument("--dense-slack", type=float, default=80.0, help="slack (ps) under which logic gets dense spares")
    parser.add_argument("--reach", type=float, default=20.0, help="reach of every kind over the cell area (um)")
    parser.add_argument("--dense-reach", type=float, default=5.0, help="reach of every SLVT kind over that logic (um)")
    parser.add_argument("--margin", type=float, default=0.5, help="margin kept to each reach (um)")
    parser.add_argument("--plan", required=True, help="placements to write")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    library = targets.read_library([os.path.join(platform, name) for name in targets.PLATFORM_LEFS] + args.lef)
    dbu, rows, occupied, fill = read_rows_and_cells(args.def_file, library)
    free = FreeSites(rows, occupied)
    x0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y0 = min(row[0] for row in rows)
    y1 = max(row[0] for row in rows) + 270

    # logic under the slack bound, by its centre
    critical = []
    with open(args.slack) as stream:
        for record in csv.DictReader(stream, delimiter="\t"):
            if float(record["slack_ps"]) < args.dense_slack:
                cx = (float(record["x_um"]) + float(record["width_um"]) / 2) * dbu
                cy = (float(record["y_um"]) + float(record["height_um"]) / 2) * dbu
                critical.append((cx, cy))
    critical.sort()
    critical_x = [point[0] for point in critical]

    def near_critical(px, py, distance):
        first = bisect.bisect_left(critical_x, px - distance)
        for cx, cy in critical[first:]:
            if cx > px + distance:
                break
            if abs(cx - px) + abs(cy - py) <= distance:
                return True
        return False

    # Dense clusters first, on a lattice over the logic under the slack bound, since they serve
    # the reach of every kind as well.
    dense_pitch = round(args.dense_pitch * dbu)
    clusters = []
    for px, py in lattice(x0 + dense_pitch // 2, y0 + dense_pitch // 2, x1, y1, dense_pitch):
        if near_critical(px, py, dense_pitch):
            clusters.append(("dense", px, py))

    placements = []
    counts = {"regular": 0, "dense": 0}
    by_kind = {kind: Nearest() for kind, _, _ in MIX}
    dense_by_kind = {kind: Nearest() for kind, _, _ in MIX}

    def seed(kind_of_cluster, px, py):
        """Places one cluster nearest to the point, and returns what undo needs."""
        prefix = "r" if kind_of_cluster == "regular" else "d"
        cluster = f"{prefix}{counts[kind_of_cluster]:03d}"
        suffix = VT_SUFFIX[kind_of_cluster]
        cells = []
        for kind, stem, count in MIX:
            for index in range(count if kind_of_cluster == "regular" else 1):
                cells.append((f"spare_{cluster}_{kind}_{index}", stem + suffix, kind))
        cells.append((f"spare_tie_{cluster}", TIE + suffix, "tie"))
        log = []
        added = []
        for name, master, kind in cells:
            width = round(library["macros"][master]["size"][0] * dbu)
            spot = free.best_spot(width, px, py, 60 * dbu)
            if spot is None:
                raise SystemExit(f"spare_plan: no free site within 60 um of ({px / dbu:.2f}, {py / dbu:.2f}) "
                                 f"for {name}")
            _, index, gap_index, x = spot
            free.take(index, gap_index, x, width, log)
            y, _, _, orient, _ = free.rows[index]
            placements.append((name, master, x, y, orient, cluster, kind))
            if kind != "tie":
                centre = (x + width // 2, y + 135)
                by_kind[kind].add(centre)
                added.append((by_kind[kind], centre))
                if kind_of_cluster == "dense":
                    dense_by_kind[kind].add(centre)
                    added.append((dense_by_kind[kind], centre))
        counts[kind_of_cluster] += 1
        return kind_of_cluster, len(cells), log, added

    def undo(record):
        kind_of_cluster, cell_count, log, added = record
        for index, gaps in reversed(log):
            free.gaps[index] = gaps
        for nearest, centre in added:
            nearest.remove(centre)
        del placements[-cell_count:]
        counts[kind_of_cluster] -= 1

    for kind_of_cluster, px, py in clusters:
        seed(kind_of_cluster, px, py)

    # Then a cluster goes at the point or logic cell farthest from its farthest kind, until every
    # one is in reach by the margin: dense clusters where the lattice leaves a cell of that logic
    # out of reach, then regular ones over the whole standard-cell area.
    samples = [(x, y + 135) for y, x0, x1, _, _ in rows for x in range(x0 + dbu // 2, x1, dbu)]
    unreached = {"regular": [], "dense": []}
    for kind_of_cluster, points, kinds, bound in (
            ("dense", critical, dense_by_kind, args.dense_reach - args.margin),
            ("regular", samples, by_kind, args.reach - args.margin)):
        if not points:
            continue
        reach = [max(kinds[kind].distance(*point) for kind in kinds) for point in points]
        buckets = {}
        for index, (x, y) in enumerate(points):
            buckets.setdefault((int(x // 10000), int(y // 10000)), []).append(index)

        def around(x, y, distance):
            for i in range(int((x - distance) // 10000), int((x + distance) // 10000) + 1):
                for j in range(int((y - distance) // 10000), int((y + distance) // 10000) + 1):
                    for index in buckets.get((i, j), ()):
                        if abs(points[index][0] - x) + abs(points[index][1] - y) <= distance:
                            yield index

        while True:
            worst = max(range(len(points)), key=reach.__getitem__)
            if reach[worst] <= bound * dbu:
                break
            wx, wy = points[worst]
            record = seed(kind_of_cluster, round(wx), round(wy))
            if max(kinds[kind].distance(wx, wy) for kind in kinds) > bound * dbu:
                # A point that a cluster of its own cannot bring into reach gets none. It is
                # left to the check, which reports it, with the points around it.
                undo(record)
                unreached[kind_of_cluster].append((wx / dbu, wy / dbu, reach[worst] / dbu))
                for index in around(wx, wy, 3 * dbu):
                    reach[index] = -1
                continue
            # only points nearer to the new cluster than their farthest kind can gain
            if reach[worst] == float("inf"):
                nearer = range(len(points))
            else:
                nearer = around(wx, wy, reach[worst] + 4 * dbu)
            for index in nearer:
                if reach[index] >= 0:
                    reach[index] = max(kinds[kind].distance(*points[index]) for kind in kinds)

    # the fill that the spares replace
    boxes = sorted((x, y, x + round(library["macros"][master]["size"][0] * dbu), y + 270)
                   for _, master, x, y, _, _, _ in placements)
    replaced = set()
    by_row = {}
    for box in boxes:
        by_row.setdefault(box[1], []).append(box)
    for name, (fx0, fy0, fx1, fy1) in fill:
        for box in by_row.get(fy0, []):
            if box[0] < fx1 and fx0 < box[2]:
                replaced.add(name)
                break

    with open(args.plan, "w") as stream:
        stream.write("instance\tcell\tx\ty\torient\tcluster\tkind\n")
        for name, master, x, y, orient, cluster, kind in placements:
            stream.write(f"{name}\t{master}\t{x}\t{y}\t{orient}\t{cluster}\t{kind}\n")
    with open(os.path.splitext(args.plan)[0] + "_fill.txt", "w") as stream:
        for name in sorted(replaced):
            stream.write(name + "\n")
    spares = sum(1 for placement in placements if placement[6] != "tie")
    for kind_of_cluster, points in unreached.items():
        for x, y, distance in points:
            print(f"spare_plan: a {kind_of_cluster} cluster of its own left ({x:.2f}, {y:.2f}) {distance:.2f} um "
                  f"from its farthest kind")
    print(f"spare_plan: {counts['regular']} regular and {counts['dense']} dense clusters, {spares} spares and "
          f"{len(placements) - spares} tie cells, {len(critical)} cells under {args.dense_slack:.0f} ps, "
          f"{len(replaced)} fill cells replaced")


if __name__ == "__main__":
    main()
