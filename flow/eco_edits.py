#!/usr/bin/env python3
"""Map a change set onto unused spare cells of a routed level and write the edits of the metal-only ECO stage."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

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
CLUSTER_TYPE = {"r": "regular", "d": "dense"}
PLATFORM_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_SRAM_1x_220121a.lef",
    "fakeregfile_64x64.lef",
]
SPARE_NAME = re.compile(r"^spare_([rd]\d+)_([a-z0-9]+)_(\d+)$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
ROTATED = {"E", "W", "FE", "FW"}


class ChangeError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    macros[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[name]["pins"].setdefault(pin, "")
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "CLASS" and not pin:
                    macros[name]["class"] = macros[name]["class"] or " ".join(words[1:])
                elif words[0] == "SIZE" and not pin:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def read_components(path):
    """Instances of a DEF as name -> (master, x, y, orient), and its database units per micron."""
    components = {}
    dbu = None
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif re.match(r"^COMPONENTS\b", stripped):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                 statement.strip())
                statement = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if dbu is None or not components:
        raise ChangeError(f"{path} holds no units or no placed components")
    return components, dbu


def read_plan(path):
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows or not {"instance", "cell", "x", "y", "orient", "cluster", "kind"} <= set(rows[0]):
        raise ChangeError(f"{path} is not a spare plan")
    return {row["instance"]: (row["cell"], int(row["x"]), int(row["y"]), row["orient"]) for row in rows}


def read_netlist(path):
    with open(path) as text:
        body = text.read()
    instances = {}
    nets = set()
    for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                nets.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                nets.add(name)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net.replace("\\", "").strip()
        instances[name.lstrip("\\")] = (master, pins)
    for master, pins in instances.values():
        nets.update(pins.values())
    module = re.search(r"^\s*module\s+(\w+)", body, re.M)
    return (module.group(1) if module else None), instances, nets


class Level:
    def __init__(self, args):
        lefs = [os.path.join(floorplan.PLATFORM, "lef", name) for name in PLATFORM_LEFS] + args.lef
        self.macros = read_lefs(lefs)
        self.components, self.dbu = read_components(args.layout)
        self.module, self.instances, self.nets = read_netlist(args.netlist)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.spares = self.find_spares(read_plan(args.plan) if args.plan else None)

    def centre(self, name, place=None):
        master, x, y, orient = place or self.components.get(name, (None,) * 4)
        if master is None:
            raise ChangeError(f"{name} has no place in the layout")
        macro = self.macros.get(master)
        if macro is None or macro["size"] is None:
            raise ChangeError(f"{master} of {name} is in none of the LEFs")
        width, height = macro["size"]
        if orient in ROTATED:
            width, height = height, width
        return x / self.dbu + width / 2, y / self.dbu + height / 2

    def direction(self, name, pin):
        master = self.instances[name][0]
        return self.macros.get(master, {"pins": {}})["pins"].get(pin, "")

    def is_block(self, name):
        master = self.instances[name][0]
        return self.macros.get(master, {}).get("class", "").startswith("BLOCK")

    def driver(self, net):
        for name, pin in self.loads.get(net, []):
            if self.direction(name, pin) == "OUTPUT":
                return name
        return None

    def find_spares(self, plan):
        places = plan if plan is not None else {
            name: place for name, place in self.components.items() if SPARE_NAME.match(name)}
        spares = {}
        for name, place in places.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            cluster, kind = match.group(1), match.group(2)
            if kind not in KINDS or not place[0].startswith(KINDS[kind] + "_"):
                raise ChangeError(f"spare {name} is a {place[0]}, not of its kind {kind}")
            if name in self.components and self.components[name][1:3] != place[1:3]:
                raise ChangeError(f"spare {name} stands at {self.components[name][1:3]} in the layout, "
                                  f"{place[1:3]} in the plan")
            spares[name] = {"kind": kind, "cluster": cluster, "type": CLUSTER_TYPE[cluster[0]],
                            "centre": self.centre(name, place), "free": self.is_free(name, cluster)}
        if not spares:
            raise ChangeError("the level holds no spare cells")
        return spares

    def is_free(self, name, cluster):
        """A spare is free while every input is on its cluster's tie net and no output drives a net."""
        if name not in self.instances:
            raise ChangeError(f"spare {name} is not in the netlist")
        tie = self.instances.get(f"spare_tie_{cluster}", (None, {}))[1].get("L")
        if tie is None:
            raise ChangeError(f"cluster {cluster} has no tie cell in the netlist")
        master, pins = self.instances[name]
        for pin, direction in self.macros[master]["pins"].items():
            if direction == "INPUT" and pins.get(pin) != tie:
                return False
            if direction == "OUTPUT" and pin in pins:
                return False
        return True


def kind_pins(level, kind):
    stem = KINDS[kind] + "_ASAP7_75t_"
    for master, macro in sorted(level.macros.items()):
        if master.startswith(stem):
            inputs = [pin for pin, direction in macro["pins"].items() if direction == "INPUT"]
            outputs = [pin for pin, direction in macro["pins"].items() if direction == "OUTPUT"]
            return inputs, outputs
    raise ChangeError(f"no master of kind {kind} in the LEFs")


def read_change(path, level):
    with open(path) as text:
        change = json.load(text)
    for key in ("nets", "cells"):
        if not isinstance(change.get(key), list):
            raise ChangeError(f"{path} lacks the list '{key}'")
    prefer = change.get("prefer", "dense")
    new_nets = change["nets"]
    if len(set(new_nets)) != len(new_nets):
        raise ChangeError("a new net is named twice")
    for net in new_nets:
        if net in level.nets:
            raise ChangeError(f"new net {net} exists in the netlist already")
    new_nets = set(new_nets)
    drivers = defaultdict(list)
    readers = defaultdict(list)
    cells = []
    for entry in change["cells"]:
        name, kind = entry.get("name"), entry.get("kind")
        if kind not in KINDS:
            raise ChangeError(f"cell {name} has no spare kind ({kind})")
        if any(cell["name"] == name for cell in cells):
            raise ChangeError(f"cell {name} is named twice")
        inputs, outputs = kind_pins(level, kind)
        pins = dict(entry.get("pins", {}))
        tie = list(entry.get("tie", []))
        if kind == "dff" and "CLK" not in pins:
            if not change.get("clock"):
                raise ChangeError(f"flop {name} has no clock and the change set names none")
            pins["CLK"] = change["clock"]
        for pin, net in pins.items():
            if pin not in inputs + outputs:
                raise ChangeError(f"{name}: a {kind} has no pin {pin}")
            if pin in outputs:
                if net not in new_nets:
                    raise ChangeError(f"{name}/{pin} drives {net}, which is not a new net")
                drivers[net].append(f"{name}/{pin}")
            elif net in new_nets:
                readers[net].append(f"{name}/{pin}")
            elif net not in level.nets:
                raise ChangeError(f"{name}/{pin} reads {net}, which is neither new nor in the netlist")
        for pin in inputs:
            if (pin in pins) == (pin in tie):
                raise ChangeError(f"{name}/{pin} must be either connected or tied, exactly once")
        for pin in tie:
            if pin not in inputs:
                raise ChangeError(f"{name}: only an input can be tied, not {pin}")
        if not any(pin in pins for pin in outputs):
            raise ChangeError(f"{name} drives no net")
        cells.append({"name": name, "kind": kind, "pins": pins, "tie": tie, "prefer": entry.get("prefer", prefer)})
    for cell in cells:
        if cell["prefer"] not in ("dense", "regular"):
            raise ChangeError(f"{cell['name']}: prefer must be dense or regular")
    moves = []
    seen = set()
    for move in change.get("moves", []):
        cell, pin, old, new = move.get("cell"), move.get("pin"), move.get("from"), move.get("to")
        if cell not in level.instances:
            raise ChangeError(f"moved pin {cell}/{pin}: no such cell")
        if level.instances[cell][1].get(pin) != old:
            raise ChangeError(f"moved pin {cell}/{pin} is on {level.instances[cell][1].get(pin)}, not {old}")
        if level.direction(cell, pin) != "INPUT":
            raise ChangeError(f"moved pin {cell}/{pin} is not an input")
        if (cell, pin) in seen:
            raise ChangeError(f"{cell}/{pin} is moved twice")
        if new not in new_nets and new not in level.nets:
            raise ChangeError(f"moved pin {cell}/{pin} goes to {new}, which is neither new nor in the netlist")
        seen.add((cell, pin))
        readers[new].append(f"{cell}/{pin}")
        moves.append({"cell": cell, "pin": pin, "from": old, "to": new})
    for net in sorted(new_nets):
        if len(drivers[net]) != 1:
            raise ChangeError(f"new net {net} has {len(drivers[net])} drivers")
        if not readers[net]:
            raise ChangeError(f"new net {net} has no load")
    names = [cell["name"] for cell in cells] + list(new_nets) + [move["cell"] for move in moves] + \
        [net for cell in cells for net in cell["pins"].values()]
    for name in names:
        if not PLAIN_NAME.match(name):
            raise ChangeError(f"{name} would need escaping in the stage's commands")
    return change, cells, moves, new_nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)


def existing_anchors(level, cell, moves, new_nets):
    """The cells of the design that a new cell connects to: the drivers of the nets it reads and the cells whose
    pins move onto the nets it drives. Partitions and macros count only when nothing else does."""
    names = []
    for pin, net in cell["pins"].items():
        if cell["kind"] == "dff" and pin == "CLK":
            continue
        if net in new_nets:
            names += [move["cell"] for move in moves if move["to"] == net]
        else:
            driver = level.driver(net)
            if driver:
                names.append(driver)
    plain = [name for name in names if not level.is_block(name)]
    return [level.centre(name) for name in (plain or names)]


def neighbours(cell, cells, new_nets):
    nets = {net for net in cell["pins"].values() if net in new_nets}
    return [other["name"] for other in cells if other is not cell and nets & set(other["pins"].values())]


def choose(level, kind, prefer, point, taken, reach):
    ranked = sorted((distance(spare["centre"], point), name) for name, spare in level.spares.items()
                    if spare["kind"] == kind and spare["free"] and name not in taken)
    if not ranked:
        raise ChangeError(f"no free spare {kind} is left")
    preferred = [entry for entry in ranked if level.spares[entry[1]]["type"] == prefer]
    if preferred and (preferred[0][0] <= reach or preferred[0] == ranked[0]):
        return preferred[0]
    return ranked[0]


def place(level, cells, moves, new_nets, reach):
    taken = {}
    anchors = {}
    for cell in cells:
        points = existing_anchors(level, cell, moves, new_nets)
        if points:
            anchors[cell["name"]] = ("design", centroid(points))
    waiting = [cell for cell in cells if cell["name"] not in anchors]
    for cell in cells:
        if cell["name"] in anchors:
            point = anchors[cell["name"]][1]
            taken[cell["name"]] = choose(level, cell["kind"], cell["prefer"], point, set(taken.values()), reach)[1]
    while waiting:
        ready = []
        for cell in waiting:
            placed = [level.spares[taken[name]]["centre"] for name in neighbours(cell, cells, new_nets)
                      if name in taken]
            if placed:
                ready.append((cell, centroid(placed)))
        if not ready:
            raise ChangeError(f"{waiting[0]['name']} connects to no cell of the design, directly or through new cells")
        for cell, point in ready:
            anchors[cell["name"]] = ("new cells", point)
            taken[cell["name"]] = choose(level, cell["kind"], cell["prefer"], point, set(taken.values()), reach)[1]
        waiting = [cell for cell in waiting if cell["name"] not in taken]
    return taken, anchors


def nearest_cell(level, net, point, moves):
    """The nearest cell of the design on a net once the pins have moved, and its distance."""
    moved_away = {(move["cell"], move["pin"]) for move in moves if move["from"] == net}
    names = {name for name, pin in level.loads.get(net, []) if (name, pin) not in moved_away}
    names |= {move["cell"] for move in moves if move["to"] == net}
    best = None
    for name in names:
        if SPARE_NAME.match(name) or name.startswith("spare_tie_"):
            continue
        entry = (distance(level.centre(name), point), name)
        best = min(best, entry) if best else entry
    return best


def write_edits(path, source, cells, moves, new_nets, taken):
    lines = [f"# generated by flow/eco_edits.py from {source}", "", "# spares"]
    lines += [f"eco_use {taken[cell['name']]} {cell['kind']}" for cell in cells]
    lines += ["", "# new nets"] + [f"eco_net {net}" for net in sorted(new_nets)]
    for cell in cells:
        spare = taken[cell["name"]]
        lines += ["", f"# {cell['name']}"]
        lines += [f"eco_connect {spare} {pin} {net}" for pin, net in cell["pins"].items()]
        lines += [f"eco_tie {spare} {pin}" for pin in cell["tie"]]
    if moves:
        lines += ["", "# moved pins"]
        for move in moves:
            lines += [f"eco_disconnect {move['cell']} {move['pin']}",
                      f"eco_connect {move['cell']} {move['pin']} {move['to']}"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run(args):
    level = Level(args)
    change, cells, moves, new_nets = read_change(args.change, level)
    if change.get("level") != level.module:
        raise ChangeError(f"the change set is for {change.get('level')}, the netlist holds {level.module}")
    taken, anchors = place(level, cells, moves, new_nets, args.reach)

    lines = [f"{'cell':<14} {'kind':<6} {'spare':<22} {'type':<8} {'anchor':<10} {'to anchor':>9} "
             f"{'reach':>7}  nearest cell of the design"]
    farthest = (0.0, "", "", "")
    for cell in cells:
        spare = level.spares[taken[cell["name"]]]
        source, point = anchors[cell["name"]]
        worst = None
        for net in cell["pins"].values():
            best = nearest_cell(level, net, spare["centre"], moves)
            if best and (worst is None or best[0] > worst[0]):
                worst = (best[0], best[1], net)
        reach = f"{worst[0]:7.2f}  {worst[1]} on {worst[2]}" if worst else f"{'-':>7}  only new cells"
        lines.append(f"{cell['name']:<14} {cell['kind']:<6} {taken[cell['name']]:<22} {spare['type']:<8} "
                     f"{source:<10} {distance(spare['centre'], point):9.2f} {reach}")
        if worst and worst[0] > farthest[0]:
            farthest = (worst[0], taken[cell["name"]], worst[1], worst[2])
    types = [level.spares[name]["type"] for name in taken.values()]
    lines.append(f"spares taken: {len(taken)} ({types.count('dense')} dense, {types.count('regular')} regular)")
    lines.append(f"farthest taken spare from the nearest cell of the design that it joins: {farthest[0]:.2f} um "
                 f"({farthest[1]} to {farthest[2]} on {farthest[3]}), bound {args.reach:g} um")
    print("\n".join(lines))
    if farthest[0] > args.reach:
        raise ChangeError(f"{farthest[1]} lies beyond the reach bound, so no edits are written")
    write_edits(args.out, args.source or args.change, cells, moves, new_nets, taken)
    print(f"edits: {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="the change set's change.json")
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed DEF, with or without spares")
    parser.add_argument("--plan", help="the level's spare plan, when the DEF holds no spares")
    parser.add_argument("--netlist", required=True, help="the level's netlist with the spares")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts beside the kit's LEFs")
    parser.add_argument("--reach", type=float, default=20.0, help="bound on a spare's distance to the design, um")
    parser.add_argument("--out", required=True, help="the edits file to write")
    parser.add_argument("--source", help="the change file's name as the edits file gives it")
    args = parser.parse_args()
    try:
        run(args)
    except (ChangeError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"eco_edits: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
