#!/usr/bin/env python3
"""Hold the final layout of a level to the cell, floorplan and layer targets that sign-off does not judge."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SLVT_MAX = 0.28
BAND_SHARE_MIN = 1 / 3
CHECKS = {
    "slice": ["slvt", "utilization", "pins", "layers"],
    "tracker": ["slvt", "utilization", "pins", "layers"],
    "top": ["slvt", "channels", "pins", "layers"],
}
NEEDS_LAYOUT = {"utilization", "channels", "pins", "layers"}
PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_SRAM_1x_220121a.lef",
    "fakeregfile_64x64.lef",
]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
SUPPLY_USES = {"POWER", "GROUND"}
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
LEF_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
DEF_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
    "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
}
COUNTED_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}


class Unreadable(Exception):
    pass


def transform(rect, orient, x, y):
    turn = ORIENT[orient]
    x0, y0 = turn(rect[0], rect[1])
    x1, y1 = turn(rect[2], rect[3])
    return [min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# library

def strip_quotes(line, quoted):
    kept = ""
    for part in re.split(r'(")', line):
        if part == '"':
            quoted = not quoted
        elif not quoted:
            kept += part
    return kept, quoted


def read_library(paths):
    library = {"layers": {}, "routing": [], "vias": {}, "macros": {}, "sites": {}}
    for path in paths:
        block = section = None
        quoted = False
        inside_pin = False
        via_layer = None
        with open(path) as text:
            for line in text:
                line, quoted = strip_quotes(line.split("#")[0], quoted)
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if section:
                    if key == "END" and words[1:2] == [section]:
                        section = None
                    continue
                if block is None:
                    if key in LEF_BLOCKS and len(words) > 1:
                        block = (key, words[1])
                        if key == "LAYER":
                            library["layers"][words[1]] = {}
                        elif key == "VIA":
                            library["vias"][words[1]] = []
                        elif key == "MACRO":
                            library["macros"][words[1]] = {}
                            inside_pin = False
                    elif key in LEF_SECTIONS:
                        section = key
                    continue
                kind, name = block
                if key == "END" and words[1:2] == [name]:
                    if kind == "LAYER" and library["layers"][name].get("TYPE") == "ROUTING":
                        library["routing"].append(name)
                    block = None
                elif kind == "LAYER" and key in ("TYPE", "DIRECTION", "WIDTH", "SPACING"):
                    library["layers"][name].setdefault(key, words[1])
                elif kind == "VIA" and key == "LAYER":
                    via_layer = words[1]
                elif kind == "VIA" and key == "RECT":
                    library["vias"][name].append((via_layer, [float(word) for word in words[1:5]]))
                elif kind == "SITE" and key == "SIZE":
                    library["sites"][name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO":
                    macro = library["macros"][name]
                    if key in ("PIN", "OBS"):
                        inside_pin = True
                    elif key == "CLASS" and not inside_pin:
                        macro.setdefault("class", " ".join(words[1:]))
                    elif key == "SIZE" and not inside_pin:
                        macro["size"] = (float(words[1]), float(words[3]))
        if block or section:
            raise Unreadable(f"{path} ends inside {block[1] if block else section}")
    return library


# layout

class Wiring:
    def __init__(self, routing, keep):
        self.routing = set(routing)
        self.keep = keep
        self.count = Counter()
        self.length = Counter()
        self.kept = []
        self.net = None
        self.kind = None

    def add(self, layer, rect, length=0):
        self.count[(layer, self.kind)] += 1
        self.length[(layer, self.kind)] += length
        if layer in self.keep:
            self.kept.append((layer, rect, self.net, self.kind))


def number(token, previous):
    return previous if token == "*" else int(token)


def segment(start, end, width, extensions):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    low, high = extensions
    if y0 == y1:
        if x0 > x1:
            low, high = high, low
        return [min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half]
    if x0 == x1:
        if y0 > y1:
            low, high = high, low
        return [x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high]
    return [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]


def place_via(wiring, via, orient, x, y, columns=1, rows=1, step=(0, 0)):
    for column in range(columns):
        for row in range(rows):
            for layer, rect in via:
                wiring.add(layer, transform(rect, orient, x + column * step[0], y + row * step[1]))


def read_point(tokens, i, last):
    if tokens[i] != "(":
        raise Unreadable(f"expected a point at '{' '.join(tokens[i:i + 6])}'")
    x = number(tokens[i + 1], last[0] if last else None)
    y = number(tokens[i + 2], last[1] if last else None)
    if x is None or y is None:
        raise Unreadable("a path starts with '*'")
    if tokens[i + 3] == ")":
        return (x, y), None, i + 4
    if tokens[i + 4] != ")":
        raise Unreadable(f"unreadable point at '{' '.join(tokens[i:i + 6])}'")
    return (x, y), int(tokens[i + 3]), i + 5


def read_paths(tokens, i, special, widths, vias, wiring):
    """Read the paths of one ROUTED, FIXED or COVER group from the layer name at i; return the index after it."""
    while True:
        layer = tokens[i]
        i += 1
        if special:
            width = int(tokens[i])
            i += 1
        else:
            width = widths(layer)
        last = last_extension = None
        while True:
            token = tokens[i]
            if token == "(":
                point, extension, i = read_point(tokens, i, last)
                if extension is None:
                    extension = 0 if special else width / 2
                if last is not None:
                    rect = segment(last, point, width, (last_extension, extension))
                    wiring.add(layer, rect, abs(point[0] - last[0]) + abs(point[1] - last[1]))
                last, last_extension = point, extension
            elif token == "NEW":
                i += 1
                break
            elif token == ";":
                return i
            elif token == "+":
                if tokens[i + 1] not in ("SHAPE", "STYLE", "MASK"):
                    return i
                i += 3
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif token == "TAPER":
                i += 1
            elif token == "VIRTUAL":
                last, last_extension, i = read_point(tokens, i + 1, last)
                last_extension = 0 if special else width / 2
            elif token == "RECT":
                if last is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise Unreadable(f"unreadable patch at '{' '.join(tokens[i:i + 7])}'")
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[i + 2:i + 6])
                wiring.add(layer, [last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1])
                i += 7
            elif token in vias:
                if last is None:
                    raise Unreadable(f"via {token} without a point")
                i += 1
                orient = "N"
                if tokens[i] in ORIENT:
                    orient = tokens[i]
                    i += 1
                columns = rows = 1
                step = (0, 0)
                if tokens[i] == "DO":
                    columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                    step = (int(tokens[i + 5]), int(tokens[i + 6]))
                    i += 7
                place_via(wiring, vias[token], orient, *last, columns, rows, step)
                layers = [via_layer for via_layer, _ in vias[token] if via_layer in wiring.routing]
                others = [via_layer for via_layer in layers if via_layer != layer]
                if others:
                    layer = others[0]
            else:
                raise Unreadable(f"unknown word '{token}' in the wiring")


def read_net(layout, section, statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    wiring = layout["wiring"]
    special = section == "SPECIALNETS"
    uses = [tokens[k + 1] for k in range(len(tokens) - 1) if tokens[k] == "USE" and tokens[k - 1] == "+"]
    if uses and uses[0] in SUPPLY_USES:
        wiring.kind = "supply"
    else:
        wiring.kind = "special" if special else "signal"
    wiring.net = floorplan.unescape(tokens[1])
    rules = [tokens[k + 1] for k in range(len(tokens) - 1) if tokens[k] == "NONDEFAULTRULE"]
    rule = layout["rules"].get(rules[0], {}) if rules else {}

    def widths(layer):
        if layer in rule:
            return rule[layer]
        if layer not in layout["widths"]:
            raise Unreadable(f"no width for layer {layer}")
        return layout["widths"][layer]

    i = 2
    while i < len(tokens):
        if tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            i = read_paths(tokens, i + 2, special, widths, layout["vias"], wiring)
        elif tokens[i] == "+" and tokens[i + 1] == "RECT" and special:
            layer = tokens[i + 2]
            j = i + 3
            if tokens[j] == "+":
                j += 3
            first, _, j = read_point(tokens, j, None)
            second, _, j = read_point(tokens, j, None)
            wiring.add(layer, [min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1])])
            i = j
        elif tokens[i] == "+" and tokens[i + 1] in ("POLYGON", "VIA", "SHIELD"):
            raise Unreadable(f"{section} wiring of {wiring.net} uses {tokens[i + 1]}, which is not read")
        else:
            i += 1


def read_pin(layout, statement):
    pins = {"pins": {}}
    floorplan.parse_statement(pins, "PINS", statement)
    for name, (layer, x, y, rect) in pins["pins"].items():
        layout["pins"][name] = (layer, x, y, rect)
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    wiring = layout["wiring"]
    uses = [tokens[k + 1] for k in range(len(tokens) - 1) if tokens[k] == "USE"]
    wiring.kind = "supply" if uses and uses[0] in SUPPLY_USES else "signal"
    wiring.net = floorplan.unescape(tokens[1])
    shapes = []
    i = 2
    while i < len(tokens):
        if tokens[i] == "+" and tokens[i + 1] == "LAYER":
            layer = tokens[i + 2]
            i += 3
            while tokens[i] != "(":
                i += 1
            first, _, i = read_point(tokens, i, None)
            second, _, i = read_point(tokens, i, None)
            shapes.append((layer, [first[0], first[1], second[0], second[1]]))
        elif tokens[i] == "+" and tokens[i + 1] in ("POLYGON", "VIA"):
            raise Unreadable(f"pin {wiring.net} uses {tokens[i + 1]}, which is not read")
        elif tokens[i] == "+" and tokens[i + 1] in ("PLACED", "FIXED", "COVER"):
            (x, y), _, i = read_point(tokens, i + 2, None)
            for layer, rect in shapes:
                wiring.add(layer, transform(rect, tokens[i], x, y))
            shapes = []
        else:
            i += 1


def read_def_via(layout, statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    name = tokens[1]
    options = {}
    shapes = []
    i = 2
    while i < len(tokens):
        if tokens[i] == "+" and tokens[i + 1] == "RECT":
            layer = tokens[i + 2]
            j = i + 3
            if tokens[j] == "+":
                j += 3
            first, _, j = read_point(tokens, j, None)
            second, _, j = read_point(tokens, j, None)
            shapes.append((layer, [first[0], first[1], second[0], second[1]]))
            i = j
        elif tokens[i] == "+" and tokens[i + 1] == "POLYGON":
            raise Unreadable(f"via {name} is a polygon, which is not read")
        elif tokens[i] == "+":
            j = i + 2
            while tokens[j] not in ("+", ";"):
                j += 1
            options[tokens[i + 1]] = tokens[i + 2:j]
            i = j
        else:
            i += 1
    if "VIARULE" in options:
        width, height = (int(v) for v in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(v) for v in options["CUTSPACING"])
        enclosure = [int(v) for v in options["ENCLOSURE"]]
        rows, columns = (int(v) for v in options["ROWCOL"])
        origin = [int(v) for v in options.get("ORIGIN", [0, 0])]
        offset = [int(v) for v in options.get("OFFSET", [0, 0, 0, 0])]
        array_x = columns * width + (columns - 1) * space_x
        array_y = rows * height + (rows - 1) * space_y
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]),
            (top, enclosure[2:4], offset[2:4]),
        ):
            x = origin[0] + shift_x
            y = origin[1] + shift_y
            shapes.append((layer, [x - array_x / 2 - enclose_x, y - array_y / 2 - enclose_y,
                                   x + array_x / 2 + enclose_x, y + array_y / 2 + enclose_y]))
        shapes.append((cut, [origin[0] - array_x / 2, origin[1] - array_y / 2, origin[0] + array_x / 2, origin[1] + array_y / 2]))
    if not shapes:
        raise Unreadable(f"via {name} has no shapes")
    layout["vias"][name] = [(layer, [min(r[0], r[2]), min(r[1], r[3]), max(r[0], r[2]), max(r[1], r[3])]) for layer, r in shapes]


def read_rule(layout, statement):
    tokens = statement.split()
    widths = {}
    for k in range(len(tokens) - 3):
        if tokens[k] == "LAYER" and tokens[k + 2] == "WIDTH":
            widths[tokens[k + 1]] = int(tokens[k + 3])
    layout["rules"][tokens[1]] = widths


def read_component(layout, statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name, master = floorplan.unescape(tokens[1]), tokens[2]
    place = None
    for k in range(3, len(tokens) - 5):
        if tokens[k] == "+" and tokens[k + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
            place = (int(tokens[k + 3]), int(tokens[k + 4]), tokens[k + 6])
    layout["components"][name] = (master, place)


def read_blockage(layout, statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    if tokens[1] != "LAYER":
        return
    for k in range(len(tokens)):
        if tokens[k] == "RECT":
            first, _, j = read_point(tokens, k + 1, None)
            second, _, _ = read_point(tokens, j, None)
            layout["blockages"].append((tokens[2], [min(first[0], second[0]), min(first[1], second[1]),
                                                    max(first[0], second[0]), max(first[1], second[1])]))
        elif tokens[k] == "POLYGON":
            raise Unreadable("a polygon blockage, which is not read")


def read_layout(path, library, keep):
    layout = {
        "dbu": None, "die": None, "rows": [], "tracks": [], "components": {}, "pins": {}, "blockages": [],
        "vias": {}, "rules": {}, "widths": {}, "wiring": Wiring(library["routing"], keep),
    }
    readers = {
        "VIAS": read_def_via,
        "NONDEFAULTRULES": read_rule,
        "COMPONENTS": read_component,
        "PINS": read_pin,
        "BLOCKAGES": read_blockage,
        "SPECIALNETS": lambda design, statement: read_net(design, "SPECIALNETS", statement),
        "NETS": lambda design, statement: read_net(design, "NETS", statement),
    }
    section = None
    declared = read = 0
    statement = []
    ended = False
    with open(path) as text:
        for number_of_line, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                    dbu = layout["dbu"]
                    for name, via in library["vias"].items():
                        layout["vias"][name] = [(layer, [value * dbu for value in rect]) for layer, rect in via]
                    for name, layer in library["layers"].items():
                        if "WIDTH" in layer:
                            layout["widths"][name] = round(float(layer["WIDTH"]) * dbu)
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(values) != 4:
                        raise Unreadable(f"line {number_of_line}: the die is not a rectangle")
                    layout["die"] = values
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                elif words[0] == "TRACKS":
                    layers = words[words.index("LAYER") + 1:-1]
                    layout["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), layers))
                elif words[0] in DEF_SECTIONS:
                    section = words[0]
                    declared = int(words[1]) if section in COUNTED_SECTIONS else None
                    read = 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Unreadable(f"line {number_of_line}: {section} ends inside a statement")
                if declared is not None and read != declared:
                    raise Unreadable(f"{section} declares {declared} and holds {read}")
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text_of = " ".join(statement)
                statement = []
                if section in readers and text_of.startswith("-"):
                    try:
                        readers[section](layout, text_of)
                    except (IndexError, ValueError, KeyError, Unreadable) as error:
                        raise Unreadable(f"line {number_of_line}: {section} statement not read ({error})")
                read += text_of.startswith("-")
    if section:
        raise Unreadable(f"the file ends inside {section}")
    if not ended:
        raise Unreadable("no END DESIGN, the file is cut short")
    if layout["dbu"] is None or layout["die"] is None:
        raise Unreadable("no UNITS or DIEAREA")
    return layout


def core_of(layout, library):
    boxes = []
    for words in layout["rows"]:
        site = library["sites"].get(words[2])
        if site is None:
            raise Unreadable(f"row site {words[2]} is in no LEF")
        x, y = int(words[3]), int(words[4])
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            k = words.index("DO")
            columns, rows = int(words[k + 1]), int(words[k + 3])
            if "STEP" in words:
                step_x, step_y = int(words[k + 5]), int(words[k + 6])
        dbu = layout["dbu"]
        width = (columns - 1) * step_x + site[0] * dbu
        height = (rows - 1) * step_y + site[1] * dbu
        boxes.append([x, y, x + width, y + height])
    if not boxes:
        raise Unreadable("no rows")
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


# netlist

def read_netlist(path, top):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"\\\S+", "escaped", source)
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    modules = {}
    for body in re.split(r"\bendmodule\b", source):
        header = re.search(r"\bmodule\s+(\w+)", body)
        if not header:
            continue
        instances = Counter()
        for statement in body[header.end():].split(";")[1:]:
            match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", statement, re.S)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "tri", "supply0", "supply1"):
                instances[match.group(1)] += 1
        modules[header.group(1)] = instances
    if top not in modules:
        raise Unreadable(f"no module {top}")

    def flatten(name, depth=0):
        if depth > 32:
            raise Unreadable(f"module {name} instantiates itself")
        cells = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    cells[leaf] += count * leaf_count
            else:
                cells[master] += count
        return cells

    return flatten(top)


# checks

def check_slvt(report, netlist_cells, library):
    logic = slvt = physical = physical_slvt = macros = 0
    unknown = Counter()
    for master, count in netlist_cells.items():
        cell_class = library["macros"].get(master, {}).get("class")
        if cell_class is None:
            unknown[master] += count
        elif cell_class.startswith(PHYSICAL_CLASSES):
            physical += count
            physical_slvt += count * master.endswith("_SL")
        elif cell_class.startswith("CORE"):
            logic += count
            slvt += count * master.endswith("_SL")
        else:
            macros += count
    share = slvt / logic if logic else 0.0
    note = f"; set aside {physical} fill, decap and tap cells ({physical_slvt} SLVT) and {macros} macros"
    if unknown:
        names = ", ".join(sorted(unknown)[:4])
        note += f"; {sum(unknown.values())} instances of masters in no LEF ({names})"
    report.check(
        logic > 0 and not unknown and share <= SLVT_MAX,
        f"SLVT {slvt} of {logic} cells ({100 * share:.1f}%), at most {100 * SLVT_MAX:.0f}%{note}",
    )


def check_utilization(report, level, layout, library, outline):
    dbu = layout["dbu"]
    core = [value / dbu for value in core_of(layout, library)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    unknown = set()
    for master, _ in layout["components"].values():
        macro = library["macros"].get(master)
        if macro is None or "size" not in macro:
            unknown.add(master)
            continue
        area = macro["size"][0] * macro["size"][1]
        cell_class = macro.get("class", "")
        if cell_class.startswith("CORE SPACER"):
            continue
        if cell_class.startswith(("CORE", "ENDCAP")):
            cells += area
        else:
            macros += area
    share = (cells + macros) / core_area if core_area > 0 else 0.0
    start = float(outline[f"{level.upper()}_TARGET_UTILIZATION"])
    note = f"; masters in no LEF: {', '.join(sorted(unknown)[:4])}" if unknown else ""
    report.check(
        0 < share <= floorplan.MAX_UTILIZATION and not unknown,
        f"utilization {100 * share:.1f}%: cells and taps {cells:.1f} um2, SRAMs {macros:.1f} um2, "
        f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
        f"(start {100 * start:.0f}%, at most {100 * floorplan.MAX_UTILIZATION:.0f}%){note}",
    )


def check_channels(report, layout, library, outline):
    dbu = layout["dbu"]
    sizes = {name: macro["size"] for name, macro in library["macros"].items() if "size" in macro}
    partitions = []
    for name, (master, place) in layout["components"].items():
        if master in ("sdu_slice", "sdu_tracker"):
            if place is None or master not in sizes:
                report.check(False, f"{name} ({master}) has a place and a LEF size")
                return
            box = floorplan.placed_box((master, place[0] / dbu, place[1] / dbu, place[2]), sizes)
            partitions.append((name, master, box))
    partitions.sort(key=lambda partition: -partition[2][1])
    order = [name for name, _, _ in partitions]
    masters = [master for _, master, _ in partitions]
    slices = [name for name, master, _ in partitions if master == "sdu_slice"]
    report.check(
        masters == ["sdu_tracker"] + ["sdu_slice"] * 4 and slices == sorted(slices),
        f"partitions north to south: {', '.join(order) or 'none'} (tracker, then slices 0 to 3)",
    )
    channel_max = float(outline["CHANNEL_MAX"])
    for (upper, _, upper_box), (lower, _, lower_box) in zip(partitions, partitions[1:]):
        gap = upper_box[1] - lower_box[3]
        facing = min(upper_box[2], lower_box[2]) - max(upper_box[0], lower_box[0])
        report.check(
            0 < gap <= channel_max and facing > 0,
            f"channel {upper} to {lower} {gap:.3f} um, at most {channel_max:g} um"
            + ("" if facing > 0 else ", but the outlines do not face each other"),
        )


def check_pins(report, level, layout):
    dbu = layout["dbu"]
    design = {
        "die": [value / dbu for value in layout["die"]],
        "pins": {
            name: (layer, x / dbu, y / dbu, [value / dbu for value in rect])
            for name, (layer, x, y, rect) in layout["pins"].items()
        },
    }
    if not design["pins"]:
        report.check(False, "the layout has signal pins")
        return
    floorplan.check_pin_sides(report, level, design)


def check_bands(report, layout, library):
    dbu = layout["dbu"]
    die = layout["die"]
    wiring = layout["wiring"]
    if library["layers"]["M6"].get("DIRECTION") != "HORIZONTAL":
        raise Unreadable("M6 is not horizontal, so its bands are not rows of tracks")
    bands = [rect for layer, rect in layout["blockages"] if layer == "M6" and rect[0] <= die[0] and rect[2] >= die[2]]
    half = layout["widths"]["M6"] / 2
    tracks = free = 0
    for axis, start, count, step, layers in layout["tracks"]:
        if axis != "Y" or "M6" not in layers:
            continue
        for k in range(count):
            place = start + k * step
            tracks += 1
            free += any(band[1] <= place - half and place + half <= band[3] for band in bands)
    share = free / tracks if tracks else 0.0
    report.check(
        tracks > 0 and share >= BAND_SHARE_MIN,
        f"{len(bands)} M6 bands keep {free} of {tracks} M6 tracks free for the top ({100 * share:.1f}%), at least a third",
    )

    shapes = [(rect, net) for layer, rect, net, _ in wiring.kept if layer == "M6"]
    inside = sorted({net for rect, net in shapes if any(overlaps(rect, band) for band in bands)})
    count = sum(1 for rect, _ in shapes if any(overlaps(rect, band) for band in bands))
    gaps = [
        max(band[1] - rect[3], rect[1] - band[3])
        for rect, _ in shapes
        for band in bands
        if not overlaps(rect, band)
    ]
    nearest = f", nearest {min(gaps) / dbu:.3f} um from a band" if gaps else ""
    detail = f", on {', '.join(inside[:4])}" if inside else ""
    report.check(
        bands and shapes and not count,
        f"{count} of {len(shapes)} M6 shapes (signal, supply and pins) inside the bands{detail}{nearest}",
    )


def check_top_layers(report, layout, library):
    dbu = layout["dbu"]
    wiring = layout["wiring"]
    lengths = {layer: wiring.length[(layer, "signal")] / dbu for layer in library["routing"] if wiring.length[(layer, "signal")]}
    total = sum(lengths.values())
    if total:
        split = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in lengths.items())
        what = f"top signal wiring {total:.0f} um, {lengths.get('M7', 0):.0f} um of it on M7 ({split})"
    else:
        what = "top signal wiring 0 um, so the layout is not routed"
    report.check(lengths.get("M7", 0) > 0, what)
    supply = {layer: wiring.count[(layer, "supply")] for layer in ("M8", "M9")}
    report.check(
        all(supply.values()),
        f"supply grid on M8 and M9 ({supply['M8']} and {supply['M9']} shapes)",
    )


def run(args):
    report = floorplan.Report()
    checks = args.checks or CHECKS[args.level]
    design_name = floorplan.DESIGN[args.level]
    print(f"{design_name}: layout {args.layout or 'not given'}, netlist {args.netlist or 'not given'}")

    lefs = [os.path.join(floorplan.PLATFORM, "lef", name) for name in PLATFORM_LEFS] + args.lef
    try:
        library = read_library(lefs)
    except (OSError, Unreadable, ValueError, IndexError, UnicodeDecodeError) as error:
        for check in checks:
            report.check(False, f"{check}: cannot read the LEFs ({error})")
        return report.failures

    if "slvt" in checks:
        try:
            if not args.netlist:
                raise Unreadable("no netlist given")
            cells = read_netlist(args.netlist, design_name)
        except (OSError, Unreadable, UnicodeDecodeError) as error:
            report.check(False, f"slvt: cannot read the netlist {args.netlist} ({error})")
        else:
            check_slvt(report, cells, library)

    layout_checks = [check for check in checks if check in NEEDS_LAYOUT]
    if not layout_checks:
        return report.failures
    try:
        if not args.layout:
            raise Unreadable("no layout given")
        layout = read_layout(args.layout, library, {"M6"} if args.level != "top" else set())
    except (OSError, Unreadable, UnicodeDecodeError) as error:
        for check in layout_checks:
            report.check(False, f"{check}: cannot read the layout {args.layout} ({error})")
        return report.failures

    outline = floorplan.read_make_vars(os.path.join(floorplan.ROOT, "flow", "outline.mk"))
    try:
        if "utilization" in checks:
            check_utilization(report, args.level, layout, library, outline)
        if "channels" in checks:
            check_channels(report, layout, library, outline)
        if "pins" in checks:
            check_pins(report, args.level, layout)
        if "layers" in checks:
            if args.level == "top":
                check_top_layers(report, layout, library)
            else:
                check_bands(report, layout, library)
    except (Unreadable, KeyError, ValueError) as error:
        report.check(False, f"a check could not finish ({error!r})")
    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHECKS))
    parser.add_argument("--def", dest="layout", help="the level's final DEF")
    parser.add_argument("--netlist", help="the level's final Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts and other LEFs beside the kit's")
    parser.add_argument("--checks", type=lambda text: text.split(","), help="a comma-separated subset of the level's checks")
    args = parser.parse_args()
    unknown = [check for check in args.checks or [] if check not in CHECKS[args.level]]
    if unknown:
        parser.error(f"no check {', '.join(unknown)} at {args.level}; choose from {', '.join(CHECKS[args.level])}")

    failures = run(args)
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
