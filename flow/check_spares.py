#!/usr/bin/env python3
"""Measure the spare cells seeded into the routed layout of a level: counts, clusters, reach and shares."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import check_targets as targets  # noqa: E402

KINDS = {
    "inv": "INVx2",
    "buf": "BUFx4f",
    "nand2": "NAND2x1",
    "nor2": "NOR2x1",
    "aoi22": "AOI22x1",
    "oai22": "OAI22x1",
    "xor2": "XOR2x2",
    "dff": "SDFHx1",
}
MIX = {
    "regular": {"inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "xor2": 1, "dff": 1},
    "dense": {kind: 1 for kind in KINDS},
}
CLUSTER_TYPE = {"r": "regular", "d": "dense"}
SUFFIX = {"regular": "_ASAP7_75t_R", "dense": "_ASAP7_75t_SL"}
TIE = "TIELOx1"
SPARE_NAME = re.compile(r"^spare_([rd]\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NAME = re.compile(r"^spare_tie_([rd]\d{3})$")
SLACK_COLUMNS = ["instance", "cell", "x_um", "y_um", "width_um", "height_um", "slack_ps"]
SAMPLE_PITCH = 1.0
BUCKET = 8.0
LISTED_FAILURES = 20


class Unreadable(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# library

def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# layout

def read_layout(path):
    """Components, net connections and rows of a DEF; the wiring is passed over."""
    design = {"components": {}, "nets": {}}
    layout = {"dbu": None, "die": None, "rows": [], "unplaced": []}
    section = None
    declared = read = 0
    statement = []
    wiring = False
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                elif words[0] in targets.DEF_SECTIONS:
                    section = words[0]
                    declared = int(words[1]) if section in targets.COUNTED_SECTIONS else None
                    read = 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if stripped == f"END {section}":
                if statement:
                    raise Unreadable(f"line {number}: {section} ends inside a statement")
                if declared is not None and read != declared:
                    raise Unreadable(f"{section} declares {declared} and holds {read}")
                section = None
                continue
            if section == "NETS" and not wiring:
                # the connections stand ahead of the first option, so the wiring is not kept
                head = stripped.split(" + ")[0] if not stripped.startswith("+") else ""
                wiring = head != stripped
                if head:
                    statement.append(head)
            elif section == "COMPONENTS":
                statement.append(stripped)
            elif section != "NETS" and not statement:
                statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            wiring = False
            if not whole.startswith("-"):
                continue
            read += 1
            if section == "COMPONENTS":
                before = len(design["components"])
                floorplan.parse_statement(design, section, whole)
                if len(design["components"]) == before:
                    words = whole.split()
                    if len(words) < 3:
                        raise Unreadable(f"line {number}: component not read")
                    layout["unplaced"].append((floorplan.unescape(words[1]), words[2]))
            elif section == "NETS":
                floorplan.parse_statement(design, section, whole.rstrip(";"))
    if section:
        raise Unreadable(f"the file ends inside {section}")
    if not ended:
        raise Unreadable("no END DESIGN, the file is cut short")
    if layout["dbu"] is None or layout["die"] is None or len(layout["die"]) != 4:
        raise Unreadable("no UNITS or rectangular DIEAREA")
    dbu = layout["dbu"]
    layout["components"] = {
        name: (master, x / dbu, y / dbu, orient) for name, (master, x, y, orient) in design["components"].items()
    }
    layout["nets"] = design["nets"]
    return layout


def rows_of(layout, library):
    """Each row of sites as (x0, x1, middle) in um."""
    dbu = layout["dbu"]
    rows = []
    for words in layout["rows"]:
        site = library["sites"].get(words[2])
        if site is None:
            raise Unreadable(f"row site {words[2]} is in no LEF")
        x, y = int(words[3]) / dbu, int(words[4]) / dbu
        columns, count, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in words:
            k = words.index("DO")
            columns, count = int(words[k + 1]), int(words[k + 3])
            if "STEP" in words:
                step_x, step_y = int(words[k + 5]) / dbu, int(words[k + 6]) / dbu
        for index in range(count):
            bottom = y + index * step_y
            rows.append((x, x + (columns - 1) * step_x + site[0], bottom + site[1] / 2))
    if not rows:
        raise Unreadable("no rows")
    return rows


def read_critical(path, components):
    records = []
    stale = []
    with open(path, newline="") as stream:
        table = csv.reader(stream, delimiter="\t")
        header = next(table, None)
        if header != SLACK_COLUMNS:
            raise Unreadable(f"header is {header}, not {' '.join(SLACK_COLUMNS)}")
        for number, row in enumerate(table, 2):
            if len(row) != len(SLACK_COLUMNS):
                raise Unreadable(f"line {number} holds {len(row)} fields")
            try:
                x, y, width, height, slack = (float(value) for value in row[2:])
            except ValueError:
                raise Unreadable(f"line {number} has a field that is not a number")
            name = floorplan.unescape(row[0])
            placed = components.get(name)
            if placed is None or placed[0] != row[1] or abs(placed[1] - x) > 1e-3 or abs(placed[2] - y) > 1e-3:
                stale.append(name)
            records.append((name, row[1], x + width / 2, y + height / 2, slack))
    return records, stale


# nearest point by buckets

class Nearest:
    def __init__(self, points):
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(math.floor(point[0] / BUCKET), math.floor(point[1] / BUCKET))].append(point)
        columns = [key[0] for key in self.buckets]
        lines = [key[1] for key in self.buckets]
        self.bounds = (min(columns), max(columns), min(lines), max(lines)) if self.buckets else None

    def nearest(self, x, y, skip=None):
        """Manhattan distance and the nearest point, leaving out points tagged skip."""
        best, found = math.inf, None
        if self.bounds is None:
            return best, found
        gx, gy = math.floor(x / BUCKET), math.floor(y / BUCKET)
        limit = max(gx - self.bounds[0], self.bounds[1] - gx, gy - self.bounds[2], self.bounds[3] - gy)
        buckets = self.buckets
        for ring in range(limit + 1):
            if best <= (ring - 1) * BUCKET:
                break
            if ring == 0:
                keys = [(gx, gy)]
            else:
                keys = [(i, gy - ring) for i in range(gx - ring, gx + ring + 1)]
                keys += [(i, gy + ring) for i in range(gx - ring, gx + ring + 1)]
                keys += [(gx - ring, j) for j in range(gy - ring + 1, gy + ring)]
                keys += [(gx + ring, j) for j in range(gy - ring + 1, gy + ring)]
            for key in keys:
                for point in buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best and point[2] != skip:
                        best, found = distance, point
        return best, found


# spares

def find_spares(layout, library):
    spares = {}
    ties = {}
    strays = []
    sizes = {name: macro["size"] for name, macro in library["macros"].items() if "size" in macro}
    for name, component in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        spare = SPARE_NAME.match(name)
        tie = TIE_NAME.match(name)
        if spare:
            cluster, kind, index = spare.group(1), spare.group(2), int(spare.group(3))
        elif tie:
            cluster, kind, index = tie.group(1), "tie", 0
        else:
            strays.append(name)
            continue
        master, x, y, orient = component
        box = floorplan.placed_box(component, sizes) if master in sizes else [x, y, x, y]
        record = {
            "name": name, "master": master, "x": x, "y": y, "orient": orient, "cluster": cluster,
            "type": CLUSTER_TYPE[cluster[0]], "kind": kind, "index": index,
            "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
        }
        (ties if kind == "tie" else spares)[name] = record
    return spares, ties, strays


def cluster_faults(cluster, members, tie, directions, pin_net, nets):
    cluster_type = CLUSTER_TYPE[cluster[0]]
    suffix = SUFFIX[cluster_type]
    faults = []

    # mix
    by_kind = defaultdict(list)
    for spare in members:
        by_kind[spare["kind"]].append(spare)
    for kind in sorted(set(by_kind) - set(KINDS)):
        faults.append(f"{', '.join(spare['name'] for spare in by_kind[kind])} of no kind")
    for kind, wanted in MIX[cluster_type].items():
        found = by_kind.get(kind, [])
        indices = sorted(spare["index"] for spare in found)
        if len(found) != wanted:
            faults.append(f"{len(found)} {kind} of {wanted}")
        elif indices != list(range(wanted)):
            faults.append(f"{kind} numbered {', '.join(map(str, indices))}")
        for spare in found:
            if spare["master"] != KINDS[kind] + suffix:
                faults.append(f"{spare['name']} is {spare['master']}, not {KINDS[kind] + suffix}")

    # tie cell and tie net
    if tie is None:
        faults.append(f"no tie cell spare_tie_{cluster}")
        tie_net = None
    else:
        if tie["master"] != TIE + suffix:
            faults.append(f"{tie['name']} is {tie['master']}, not {TIE + suffix}")
        outputs = [pin for pin, way in directions.get(tie["master"], {}).items() if way == "OUTPUT"]
        tie_net = pin_net.get((tie["name"], outputs[0])) if len(outputs) == 1 else None
        if tie_net is None:
            faults.append(f"{tie['name']} drives no net")

    # pins of the spares
    off = []
    driven = []
    wanted_pins = set()
    for spare in members:
        pins = directions.get(spare["master"])
        if not pins:
            faults.append(f"{spare['name']} has a master with no pins in the LEFs")
            continue
        for pin, way in sorted(pins.items()):
            net = pin_net.get((spare["name"], pin))
            if way == "INPUT":
                wanted_pins.add((spare["name"], pin))
                if tie_net is None or net != tie_net:
                    off.append(f"{spare['name']} {pin}" + (f" on {net}" if net else " open"))
            elif way == "OUTPUT" and net is not None:
                driven.append(f"{spare['name']} {pin} on {net}")
    if off and tie is not None:
        faults.append(f"{counted(len(off), 'input')} off the tie net ({', '.join(off[:3])})")
    if driven:
        faults.append(f"{counted(len(driven), 'output')} connected ({', '.join(driven[:3])})")
    if tie_net is not None:
        others = [f"{inst} {pin}" for inst, pin in nets[tie_net]
                  if (inst, pin) not in wanted_pins and inst != tie["name"]]
        if others:
            faults.append(f"tie net {tie_net} also reaches {', '.join(others[:3])}")
    return faults


def sample_points(rows, blocks):
    points = []
    inside = 0
    for x0, x1, middle in rows:
        x = x0 + SAMPLE_PITCH / 2
        while x < x1:
            if any(box[0] <= x <= box[2] and box[1] <= middle <= box[3] for box in blocks):
                inside += 1
            else:
                points.append((x, middle))
            x += SAMPLE_PITCH
    return points, inside


def spare_points(spares, kind, slvt_only=False):
    return [
        (*spare["centre"], spare["cluster"], spare["name"])
        for spare in spares.values()
        if spare["kind"] == kind and (not slvt_only or spare["master"].endswith("_SL"))
    ]


def classify(master, library):
    macro = library["macros"].get(master)
    if macro is None or "size" not in macro:
        return None
    cell_class = macro.get("class", "")
    if cell_class.startswith("CORE SPACER"):
        return "fill"
    if cell_class.startswith(targets.PHYSICAL_CLASSES):
        return "physical"
    if cell_class.startswith("CORE"):
        return "logic"
    return "macro"


# checks

def check_count(report, spares, ties, logic, args):
    table = Counter((spare["kind"], spare["type"]) for spare in spares.values() if spare["kind"] in KINDS)
    clusters = {record["cluster"]: record["type"] for record in list(spares.values()) + list(ties.values())}
    types = Counter(clusters.values())
    ties_by_type = Counter(tie["type"] for tie in ties.values())
    print(f"count: clusters {types['regular']} regular, {types['dense']} dense")
    print(f"count: {'kind':<8}{'regular':>8}{'dense':>8}{'all':>8}")
    for kind in KINDS:
        print(f"count: {kind:<8}{table[(kind, 'regular')]:>8}{table[(kind, 'dense')]:>8}"
              f"{table[(kind, 'regular')] + table[(kind, 'dense')]:>8}")
    total_regular = sum(table[(kind, "regular")] for kind in KINDS)
    total_dense = sum(table[(kind, "dense")] for kind in KINDS)
    print(f"count: {'all':<8}{total_regular:>8}{total_dense:>8}{total_regular + total_dense:>8}")
    print(f"count: {'ties':<8}{ties_by_type['regular']:>8}{ties_by_type['dense']:>8}{len(ties):>8}")
    total = total_regular + total_dense
    if args.min_share is not None:
        share = total / logic if logic else 0.0
        report.check(
            logic > 0 and 100 * share >= args.min_share,
            f"count: {total} spares are {100 * share:.2f}% of the {logic} placed logic cells besides them "
            f"(fill, taps, macros and ties of the spares set aside), at least {args.min_share:g}%",
        )
    else:
        report.check(total >= args.min_count, f"count: {total} spares, at least {args.min_count}")


def check_clusters(report, spares, ties, strays, layout, directions):
    pin_net = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    members = defaultdict(list)
    for spare in spares.values():
        members[spare["cluster"]].append(spare)
    tie_of = {tie["cluster"]: tie for tie in ties.values()}
    names = sorted(set(members) | set(tie_of))
    broken = []
    for cluster in names:
        faults = cluster_faults(cluster, members.get(cluster, []), tie_of.get(cluster), directions,
                                pin_net, layout["nets"])
        if faults:
            broken.append((cluster, faults))
    if strays:
        report.check(False, f"clusters: {counted(len(strays), 'instance')} named spare_ but not as a spare or tie "
                            f"({', '.join(strays[:4])})")
    for cluster, faults in broken[:LISTED_FAILURES]:
        report.check(False, f"cluster {cluster}: {'; '.join(faults)}")
    if len(broken) > LISTED_FAILURES:
        report.check(False, f"clusters: {len(broken) - LISTED_FAILURES} more broken clusters not listed")
    if not broken and not strays:
        report.check(bool(names), f"clusters: {len(names)} hold their mix, tie cell and tie net")


def reach_by_kind(points, spares, kind):
    nearest = Nearest(spare_points(spares, kind))
    worst, where = -1.0, None
    for x, y in points:
        distance, _ = nearest.nearest(x, y)
        if distance > worst:
            worst, where = distance, (x, y)
    return worst, where


def check_reach(report, points, inside, rows, blocks, spares, args):
    print(f"reach: {len(points)} sample points every {SAMPLE_PITCH:g} um along the middle of {len(rows)} rows, "
          f"from {SAMPLE_PITCH / 2:g} um past each row start; {inside} inside "
          f"{counted(len(blocks), 'macro or partition footprint')} left out")
    if not points:
        report.check(False, "reach: no sample point outside the macros")
        return
    for kind in KINDS:
        worst, where = reach_by_kind(points, spares, kind)
        if math.isinf(worst):
            report.check(False, f"reach {kind}: no {kind} spare in the layout")
            continue
        report.check(
            worst <= args.reach,
            f"reach {kind}: {worst:.2f} um at ({where[0]:.2f}, {where[1]:.2f}), at most {args.reach:g} um",
        )


def check_dense(report, critical, spares, args):
    if not critical:
        print(f"dense reach: no instance in the list has slack below {args.dense_slack:g} ps, so there is nothing to judge")
        return
    for kind in KINDS:
        nearest = Nearest(spare_points(spares, kind, slvt_only=True))
        worst, which = -1.0, None
        for record in critical:
            distance, _ = nearest.nearest(record[2], record[3])
            if distance > worst:
                worst, which = distance, record
        if math.isinf(worst):
            report.check(False, f"dense reach {kind}: no SLVT {kind} spare in the layout")
            continue
        name, master, _, _, slack = which
        report.check(
            worst <= args.dense_reach,
            f"dense reach {kind}: {worst:.2f} um from {name} ({master}, {slack:g} ps), at most {args.dense_reach:g} um",
        )


def check_shares(report, layout, library, spares, ties):
    dbu = layout["dbu"]
    core = [value / dbu for value in targets.core_of(layout, library)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    spare_names = set(spares) | set(ties)
    area = {"cells": 0.0, "spares": 0.0, "ties": 0.0}
    cells = Counter()
    for name, (master, _, _, _) in layout["components"].items():
        kind = classify(master, library)
        size = library["macros"][master]["size"]
        if kind != "fill":
            area["cells"] += size[0] * size[1]
        if name in ties:
            area["ties"] += size[0] * size[1]
        elif name in spares:
            area["spares"] += size[0] * size[1]
        if kind == "logic":
            cells[(name in spare_names, master.endswith("_SL"))] += 1
    spare_area = area["spares"] + area["ties"]
    print(f"shares: spares and their ties {spare_area:.2f} um2 (ties {area['ties']:.2f} um2), "
          f"{100 * spare_area / core_area:.2f} points of utilization")
    print(f"shares: utilization {100 * area['cells'] / core_area:.2f}% with the spares, "
          f"{100 * (area['cells'] - spare_area) / core_area:.2f}% without "
          f"(core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, fill set aside)")
    logic_with = sum(cells.values())
    slvt_with = cells[(True, True)] + cells[(False, True)]
    logic_without = cells[(False, True)] + cells[(False, False)]
    slvt_without = cells[(False, True)]
    share_with = slvt_with / logic_with if logic_with else 0.0
    share_without = slvt_without / logic_without if logic_without else 0.0
    print(f"shares: SLVT {slvt_without} of {logic_without} logic cells ({100 * share_without:.2f}%) without the spares")
    report.check(
        logic_with > 0 and share_with <= targets.SLVT_MAX,
        f"shares: SLVT {slvt_with} of {logic_with} logic cells ({100 * share_with:.2f}%) with the spares, "
        f"at most {100 * targets.SLVT_MAX:.0f}%",
    )


def write_list(path, spares, ties):
    records = sorted(list(spares.values()) + list(ties.values()),
                     key=lambda record: (record["cluster"], record["kind"] == "tie", record["name"]))
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream, delimiter="\t", lineterminator="\n")
        table.writerow(["instance", "cell", "x_um", "y_um", "orient", "cluster", "kind"])
        for record in records:
            table.writerow([record["name"], record["master"], f"{record['x']:.3f}", f"{record['y']:.3f}",
                            record["orient"], record["cluster"], record["kind"]])


# bad layouts for the self-test

def drop_from_def(source, target, instances, tie_nets, cut_pins):
    """Copy a DEF without some components and nets, and without some connections of others."""
    dropped_components = dropped_nets = 0
    section = None
    with open(source) as text, open(target, "w") as out:
        buffered = []
        for line in text:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:1] == ["COMPONENTS"]:
                    section = "COMPONENTS"
                    line = f"COMPONENTS {int(words[1]) - len(instances)} ;\n"
                elif words[:1] == ["NETS"]:
                    section = "NETS"
                    line = f"NETS {int(words[1]) - len(tie_nets)} ;\n"
                out.write(line)
                continue
            if stripped == f"END {section}":
                section = None
                out.write(line)
                continue
            buffered.append(line)
            if not stripped.endswith(";"):
                continue
            words = buffered[0].split()
            name = floorplan.unescape(words[1]) if len(words) > 1 else ""
            if section == "COMPONENTS" and name in instances:
                dropped_components += 1
            elif section == "NETS" and name in tie_nets:
                dropped_nets += 1
            else:
                if section == "NETS" and name in cut_pins:
                    for inst, pin in cut_pins[name]:
                        pattern = re.compile(rf"\( {re.escape(inst)} {re.escape(pin)} \) ?")
                        buffered = [pattern.sub("", part) for part in buffered]
                out.writelines(buffered)
            buffered = []
    if dropped_components != len(instances) or dropped_nets != len(tie_nets):
        raise Unreadable(f"dropped {dropped_components} of {len(instances)} components and "
                         f"{dropped_nets} of {len(tie_nets)} nets")


def tie_net_of(layout, cluster):
    for net, connections in layout["nets"].items():
        if any(inst == f"spare_tie_{cluster}" for inst, _ in connections):
            return net
    raise Unreadable(f"cluster {cluster} has no tie net")


def make_without_cluster(args, layout, spares, points):
    """Take out the regular cluster whose loss opens the widest gap."""
    regular = sorted({spare["cluster"] for spare in spares.values() if spare["type"] == "regular"})
    if not regular:
        raise Unreadable("no regular cluster to take out")
    gaps = defaultdict(dict)
    for kind in KINDS:
        nearest = Nearest(spare_points(spares, kind))
        kept = defaultdict(float)
        lost = defaultdict(float)
        for x, y in points:
            distance, found = nearest.nearest(x, y)
            if found is None:
                raise Unreadable(f"no {kind} spare in the good layout")
            kept[found[2]] = max(kept[found[2]], distance)
            if found[2] in regular:
                second, _ = nearest.nearest(x, y, skip=found[2])
                lost[found[2]] = max(lost[found[2]], second)
        for cluster in regular:
            gaps[cluster][kind] = max([lost[cluster]] + [value for tag, value in kept.items() if tag != cluster])
    chosen = max(regular, key=lambda cluster: max(gaps[cluster].values()))
    failing = [kind for kind in KINDS if gaps[chosen][kind] > args.reach]
    print(f"# without cluster {chosen}: reach "
          + ", ".join(f"{kind} {gaps[chosen][kind]:.2f}" for kind in KINDS) + " um")
    if not failing:
        raise Unreadable(f"no single regular cluster leaves a gap beyond {args.reach:g} um "
                         f"(widest {max(gaps[chosen].values()):.2f} um without {chosen})")
    instances = {name for name, spare in spares.items() if spare["cluster"] == chosen} | {f"spare_tie_{chosen}"}
    drop_from_def(args.def_file, args.out, instances, {tie_net_of(layout, chosen)}, {})
    return [f"FAIL  reach {kind}:" for kind in failing]


def make_without_kind(args, layout, spares, critical):
    """Take one kind out of the dense cluster that the critical logic leans on most."""
    dense = sorted({spare["cluster"] for spare in spares.values() if spare["type"] == "dense"})
    if not dense:
        raise Unreadable("no dense cluster to thin")
    best = None
    for kind in KINDS:
        nearest = Nearest(spare_points(spares, kind, slvt_only=True))
        kept = defaultdict(float)
        lost = defaultdict(float)
        for record in critical:
            distance, found = nearest.nearest(record[2], record[3])
            if found is None:
                continue
            kept[found[2]] = max(kept[found[2]], distance)
            second, _ = nearest.nearest(record[2], record[3], skip=found[2])
            lost[found[2]] = max(lost[found[2]], second)
        for cluster in dense:
            gap = max([lost[cluster]] + [value for tag, value in kept.items() if tag != cluster])
            if best is None or gap > best[0]:
                best = (gap, cluster, kind)
    gap, chosen, kind = best
    print(f"# without {kind} of cluster {chosen}: dense reach {kind} {gap:.2f} um")
    removed = {name for name, spare in spares.items() if spare["cluster"] == chosen and spare["kind"] == kind}
    net = tie_net_of(layout, chosen)
    cut = [(inst, pin) for inst, pin in layout["nets"][net] if inst in removed]
    drop_from_def(args.def_file, args.out, removed, set(), {net: cut})
    expected = [f"FAIL  cluster {chosen}: 0 {kind} of 1"]
    if critical and gap > args.dense_reach:
        expected.append(f"FAIL  dense reach {kind}:")
    return expected


# run

def run(args):
    report = floorplan.Report()
    unreadable = False
    if not args.make_bad:
        print(f"spares {args.level}: layout {args.def_file}, critical list {args.slack}")

    lefs = [os.path.join(floorplan.PLATFORM, "lef", name) for name in targets.PLATFORM_LEFS] + args.lef
    try:
        library = targets.read_library(lefs)
        directions = read_directions(lefs)
        layout = read_layout(args.def_file)
        rows = rows_of(layout, library)
    except (OSError, targets.Unreadable, Unreadable, ValueError, IndexError, UnicodeDecodeError) as error:
        report.check(False, f"inputs: cannot read the layout or the LEFs ({error})")
        return report.failures, True

    unknown = sorted({master for master, _, _, _ in layout["components"].values() if classify(master, library) is None})
    unknown += sorted({master for _, master in layout["unplaced"] if classify(master, library) is None})
    if unknown:
        report.check(False, f"inputs: {counted(len(unknown), 'master')} in no LEF ({', '.join(unknown[:4])})")
        return report.failures, True
    if layout["unplaced"]:
        names = ", ".join(name for name, _ in layout["unplaced"][:4])
        report.check(False, f"inputs: {counted(len(layout['unplaced']), 'component')} not placed ({names})")

    spares, ties, strays = find_spares(layout, library)
    sizes = {name: macro["size"] for name, macro in library["macros"].items() if "size" in macro}
    blocks = [floorplan.placed_box(component, sizes) for component in layout["components"].values()
              if classify(component[0], library) == "macro"]
    points, inside = sample_points(rows, blocks)

    critical = None
    try:
        records, stale = read_critical(args.slack, layout["components"])
        critical = [record for record in records if record[4] < args.dense_slack]
    except (OSError, Unreadable, UnicodeDecodeError) as error:
        stale = []
        critical_error = error

    if args.make_bad:
        if critical is None:
            raise Unreadable(f"critical list {args.slack} ({critical_error})")
        if args.make_bad == "cluster":
            expected = make_without_cluster(args, layout, spares, points)
        else:
            expected = make_without_kind(args, layout, spares, critical)
        print("\n".join(expected))
        return 0, False

    # count
    spare_names = set(spares) | set(ties)
    logic = sum(1 for name, (master, _, _, _) in layout["components"].items()
                if name not in spare_names and classify(master, library) == "logic")
    check_count(report, spares, ties, logic, args)

    # clusters
    check_clusters(report, spares, ties, strays, layout, directions)

    # reach over the standard-cell area
    check_reach(report, points, inside, rows, blocks, spares, args)

    # reach over the critical logic
    if critical is None:
        report.check(False, f"dense reach: cannot read the critical list {args.slack} ({critical_error})")
        unreadable = True
    else:
        print(f"dense reach: {len(critical)} of {len(records)} listed instances have slack below {args.dense_slack:g} ps")
        if stale:
            report.check(False, f"dense reach: {counted(len(stale), 'listed instance')} not in the layout as listed, "
                                f"so the list is stale ({', '.join(stale[:3])})")
        check_dense(report, critical, spares, args)

    # shares
    try:
        check_shares(report, layout, library, spares, ties)
    except (targets.Unreadable, KeyError, ZeroDivisionError) as error:
        report.check(False, f"shares: cannot be worked out ({error!r})")

    if args.list:
        write_list(args.list, spares, ties)
        print(f"list: {len(spares)} spares and {len(ties)} ties in {args.list}")
    return report.failures, unreadable


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(floorplan.DESIGN))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF with the spares")
    parser.add_argument("--slack", required=True, help="critical-logic list of the spare stage (TSV)")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts beside the kit's LEFs")
    parser.add_argument("--min-share", type=float, help="spares as a percentage of the logic cells, at least")
    parser.add_argument("--min-count", type=int, help="spares, at least")
    parser.add_argument("--reach", type=float, required=True, help="distance from any row point to each kind (um)")
    parser.add_argument("--dense-slack", type=float, required=True, help="slack under which logic is critical (ps)")
    parser.add_argument("--dense-reach", type=float, required=True,
                        help="distance from critical logic to each SLVT kind (um)")
    parser.add_argument("--list", help="spare list to write (TSV)")
    parser.add_argument("--make-bad", choices=["cluster", "kind"],
                        help="write a copy of the layout without one regular cluster, or without one kind of a "
                             "dense cluster, and print the FAIL lines that it must bring")
    parser.add_argument("--out", help="the bad layout to write")
    args = parser.parse_args()
    if args.make_bad:
        if not args.out:
            parser.error("--make-bad needs --out")
    elif (args.min_share is None) == (args.min_count is None):
        parser.error("give exactly one of --min-share and --min-count")

    try:
        failures, unreadable = run(args)
    except (OSError, Unreadable) as error:
        print(f"FAIL  cannot finish ({error})")
        if not args.make_bad:
            print(f"spares {args.level}: FAIL")
        sys.exit(2)
    if args.make_bad:
        sys.exit(2 if failures or unreadable else 0)
    print(f"spares {args.level}: " + (f"FAIL ({counted(failures, 'item')})" if failures else "PASS"))
    sys.exit(2 if unreadable else 1 if failures else 0)


if __name__ == "__main__":
    main()
