#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

# edge of each bus and the direction in which its bits rise, as the pin scripts place them
EDGES = (
    ("west", re.compile(r"cmt_\w+|clk|rst_n")),
    ("east", re.compile(r"bank[0-3]_(ready|valid|half|way|set|data|be|par)")),
    ("north", re.compile(r"l2_\w+")),
    ("south", re.compile(r"apb_\w+|scan_\w+|pclk|presetn")),
)
ALONG = {
    "west": "north to south",
    "east": "north to south",
    "north": "west to east",
    "south": "west to east",
}

# The bank buses follow the slice's SRAM words, so each bank's data, byte enables and
# parity run as 64-, 8- and 8-bit words in this order from north to south, each word
# with its bits rising southward.
BANK_WORDS = (3, 1, 2, 0)
BANK_WORD_BITS = {"data": 64, "be": 8, "par": 8}

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "logic", "reg", "tri", "var", "signed", "unsigned")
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
COLUMNS = ("bus", "bit", "direction", "layer", "x", "y", "width", "depth")


class Unreadable(Exception):
    pass


# port list

def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+|::|\S", text)


def skip_group(tokens, i):
    depth = 0
    while i < len(tokens):
        if tokens[i] == "(":
            depth += 1
        elif tokens[i] == ")":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise Unreadable("unbalanced parentheses")


def read_declaration(tokens, ports, names=None):
    i = 0
    direction = None
    width = None
    while i < len(tokens):
        token = tokens[i]
        if token in DIRECTIONS:
            direction = token
            width = None
        elif token in NET_TYPES:
            pass
        elif token == "[":
            if i + 4 >= len(tokens) or tokens[i + 2] != ":" or tokens[i + 4] != "]":
                raise Unreadable(f"range '{' '.join(tokens[i:i + 5])}' is not [msb:lsb]")
            if not (tokens[i + 1].isdigit() and tokens[i + 3].isdigit()):
                raise Unreadable(f"range [{tokens[i + 1]}:{tokens[i + 3]}] is not given in numbers")
            width = (int(tokens[i + 1]), int(tokens[i + 3]))
            i += 4
        elif token == ",":
            pass
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
            if direction is None:
                raise Unreadable(f"port {token} has no direction")
            if i + 1 < len(tokens) and tokens[i + 1] != ",":
                raise Unreadable(f"port {token} is followed by '{tokens[i + 1]}', which is not read")
            name = token.lstrip("\\")
            if names is None or name in names:
                ports[name] = (direction, width)
        else:
            raise Unreadable(f"'{token}' in a port declaration is not read")
        i += 1


def read_ports(path, module):
    with open(path) as text:
        tokens = verilog_tokens(text.read())
    start = None
    for i in range(len(tokens) - 1):
        if tokens[i] == "module" and tokens[i + 1] == module:
            start = i + 2
            break
    if start is None:
        raise Unreadable(f"{path} has no module {module}")

    # imports and parameters ahead of the port list
    i = start
    while tokens[i] == "import":
        while tokens[i] != ";":
            i += 1
        i += 1
    if tokens[i] == "#":
        i = skip_group(tokens, i + 1)
    if tokens[i] == ";":
        raise Unreadable(f"module {module} in {path} has no ports")
    end = skip_group(tokens, i)
    header = tokens[i + 1:end - 1]

    ports = {}
    if any(token in DIRECTIONS for token in header):
        read_declaration(header, ports)
    else:
        names = [token.lstrip("\\") for token in header if token != ","]
        statement = []
        for token in tokens[end:]:
            if token == "endmodule":
                break
            if token == ";":
                if statement and statement[0] in DIRECTIONS:
                    read_declaration(statement, ports, set(names))
                statement = []
            else:
                statement.append(token)
        undeclared = [name for name in names if name not in ports]
        if undeclared:
            raise Unreadable(f"ports of {module} without a direction: {', '.join(undeclared)}")
    if not ports:
        raise Unreadable(f"module {module} in {path} has no ports")
    return ports


def port_pins(ports):
    pins = []
    for name, (_, width) in ports.items():
        if width is None:
            pins.append(name)
        else:
            low, high = sorted(width)
            pins.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return pins


# def

def def_statements(path):
    statement = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not statement and line.startswith("#"):
                continue
            statement.append(line)
            if line.endswith(";") or line.startswith("END "):
                yield " ".join(statement)
                statement = []
    if statement:
        raise Unreadable(f"{path} ends inside a statement")


def read_pin(statement, busbit):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1].replace("\\", "")
    match = re.fullmatch(rf"(.+){re.escape(busbit[0])}(\d+){re.escape(busbit[1])}", name)
    if match:
        name = f"{match.group(1)}[{match.group(2)}]"
    pin = {"name": name, "special": False, "direction": "", "shapes": [], "placed": False}
    pending = []
    i = 2
    while i < len(tokens):
        if tokens[i] != "+":
            i += 1
            continue
        keyword = tokens[i + 1]
        if keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[i + 2].lower()
        elif keyword == "LAYER":
            layer = tokens[i + 2]
            j = tokens.index("(", i)
            corners = [int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6])]
            if tokens[j + 3] != ")" or tokens[j + 4] != "(" or tokens[j + 7] != ")":
                raise Unreadable(f"pin {name} has a layer shape that is not read")
            pending.append((layer, corners))
            i = j + 8
            continue
        elif keyword in ("POLYGON", "VIA"):
            raise Unreadable(f"pin {name} has a {keyword} shape, which is not read")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6]
            if orient not in ORIENT:
                raise Unreadable(f"pin {name} has orientation {orient}")
            for layer, (x0, y0, x1, y1) in pending:
                ax, ay = ORIENT[orient](x0, y0)
                bx, by = ORIENT[orient](x1, y1)
                pin["shapes"].append((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
            pending = []
            pin["placed"] = True
            i += 7
            continue
        i += 2
    return pin


def read_def(path):
    design = {"pins": {}, "busbit": "[]"}
    declared = None
    section = False
    finished = False
    for statement in def_statements(path):
        words = statement.replace(";", " ; ").split()
        if section:
            if statement == "END PINS":
                finished = True
                break
            if words[0] != "-":
                raise Unreadable(f"statement '{statement[:60]}' in PINS is not read")
            pin = read_pin(statement, design["busbit"])
            if not pin["special"] and (not pin["placed"] or len(pin["shapes"]) != 1):
                raise Unreadable(f"pin {pin['name']} has {len(pin['shapes'])} placed shapes, and one rectangle is read")
            design["pins"][pin["name"]] = pin
        elif words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "BUSBITCHARS":
            design["busbit"] = words[1].strip('"')
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
            xs = sorted({x for x, y in points})
            ys = sorted({y for x, y in points})
            if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                raise Unreadable(f"die area {statement} is not a rectangle")
            design["die"] = (xs[0], ys[0], xs[1], ys[1])
        elif words[0] == "PINS":
            declared = int(words[1])
            section = True
    if not finished:
        raise Unreadable(f"{path} has no complete PINS section")
    for key, what in (("name", "DESIGN"), ("dbu", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            raise Unreadable(f"{path} has no {what} ahead of its pins")
    if declared != len(design["pins"]):
        raise Unreadable(f"{path} declares {declared} pins and {len(design['pins'])} are read")
    return design


# checks

def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_order(name):
    bus, bit = split_name(name)
    return bus, -1 if bit is None else bit


def edge_of_bus(bus):
    for edge, pattern in EDGES:
        if pattern.fullmatch(bus):
            return edge
    return None


def rank(bus, bit):
    if bit is None:
        return 0
    match = re.fullmatch(r"bank\d+_(data|be|par)", bus)
    if not match:
        return bit
    size = BANK_WORD_BITS[match.group(1)]
    word = bit // size
    if word not in BANK_WORDS:
        return None
    return BANK_WORDS.index(word) * size + bit % size


def touches(rect, edge, die):
    inside = die[0] <= rect[0] and rect[2] <= die[2] and die[1] <= rect[1] and rect[3] <= die[3]
    on_edge = {
        "west": rect[0] == die[0],
        "east": rect[2] == die[2],
        "south": rect[1] == die[1],
        "north": rect[3] == die[3],
    }[edge]
    return inside and on_edge


def position(row):
    if row["edge"] in ("west", "east"):
        return -(row["rect"][1] + row["rect"][3])
    return row["rect"][0] + row["rect"][2]


def microns(value, dbu):
    text = f"{value / dbu:.4f}"
    return text[:-1] if text.endswith("0") else text


def check(design, ports):
    errors = []
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    expected = port_pins(ports)

    # every port a pin, and every pin a port
    for name in expected:
        if name not in pins:
            errors.append(f"missing from the DEF: {name}")
    known = set(expected)
    for name in sorted(pins):
        if name not in known:
            errors.append(f"not in the port list: {name}")

    # every pin on the edge of its bus
    rows = []
    for name in sorted(known & set(pins), key=bit_order):
        pin = pins[name]
        bus, bit = split_name(name)
        edge = edge_of_bus(bus)
        if edge is None or rank(bus, bit) is None:
            errors.append(f"not in the pin plan: {name}")
            continue
        layer, rect = pin["shapes"][0]
        row = {"name": name, "bus": bus, "bit": bit, "edge": edge, "direction": pin["direction"],
               "layer": layer, "rect": rect}
        if not touches(rect, edge, die):
            x = microns((rect[0] + rect[2]) / 2, design["dbu"])
            y = microns((rect[1] + rect[3]) / 2, design["dbu"])
            errors.append(f"off its edge: {name} at ({x}, {y}) does not touch the {edge} edge")
            continue
        rows.append(row)
    rows.sort(key=lambda row: (row["edge"], position(row), row["name"]))

    # bits of every bus, and the banks, in the planned order
    buses = {}
    for row in rows:
        buses.setdefault(row["bus"], []).append(row)
    for bus, members in buses.items():
        for before, after in zip(members, members[1:]):
            if position(after) <= position(before) or rank(bus, after["bit"]) <= rank(bus, before["bit"]):
                errors.append(f"out of order: {before['name']} comes before {after['name']} "
                              f"going {ALONG[before['edge']]} on the {before['edge']} edge")
                break
    banks = {}
    for row in rows:
        match = re.match(r"bank(\d+)_", row["name"])
        if match and row["edge"] == "east":
            banks.setdefault(int(match.group(1)), []).append(row)
    order = sorted(banks)
    for upper, lower in zip(order, order[1:]):
        last = banks[upper][-1]
        first = banks[lower][0]
        if position(first) <= position(last):
            errors.append(f"out of order: {first['name']} of bank {lower} comes before {last['name']} "
                          f"of bank {upper} going north to south on the east edge")
    return errors, rows


# files for the neighbours

def edge_ends(edge, die):
    x0, y0, x1, y1 = die
    return {
        "west": ((x0, y1), (x0, y0)),
        "east": ((x1, y1), (x1, y0)),
        "north": ((x0, y1), (x1, y1)),
        "south": ((x0, y0), (x1, y0)),
    }[edge]


def write(design, rows, folder):
    dbu = design["dbu"]
    die = design["die"]
    os.makedirs(folder, exist_ok=True)
    counts = {}
    for edge, _ in EDGES:
        members = [row for row in rows if row["edge"] == edge]
        counts[edge] = len(members)
        with open(os.path.join(folder, f"{edge}.csv"), "w", newline="") as out:
            table = csv.writer(out, lineterminator="\n")
            table.writerow(COLUMNS)
            for row in members:
                x0, y0, x1, y1 = row["rect"]
                along, across = (y1 - y0, x1 - x0) if edge in ("west", "east") else (x1 - x0, y1 - y0)
                table.writerow([
                    row["bus"], "" if row["bit"] is None else row["bit"], row["direction"], row["layer"],
                    microns((x0 + x1) / 2, dbu), microns((y0 + y1) / 2, dbu),
                    microns(along, dbu), microns(across, dbu),
                ])
    with open(os.path.join(folder, "edges.csv"), "w", newline="") as out:
        table = csv.writer(out, lineterminator="\n")
        table.writerow(("design", "edge", "file", "pins", "from_x", "from_y", "to_x", "to_y",
                        "die_width", "die_height"))
        for edge, _ in EDGES:
            (from_x, from_y), (to_x, to_y) = edge_ends(edge, die)
            table.writerow([
                design["name"], edge, f"{edge}.csv", counts[edge],
                microns(from_x, dbu), microns(from_y, dbu), microns(to_x, dbu), microns(to_y, dbu),
                microns(die[2] - die[0], dbu), microns(die[3] - die[1], dbu),
            ])
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Check the pins of a routed top and write them, edge by edge, for its neighbours.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--ports", required=True, help="Verilog file with the top's module header")
    parser.add_argument("--out", required=True, help="folder for the edge files")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        ports = read_ports(args.ports, design["name"])
    except (OSError, Unreadable, ValueError, IndexError) as problem:
        print(f"error: cannot read the inputs: {problem}")
        return 1

    errors, rows = check(design, ports)
    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"{design['name']}: no pin files written to {args.out}, {len(errors)} failed")
        return 1

    counts = write(design, rows, args.out)
    width = microns(design["die"][2] - design["die"][0], design["dbu"])
    height = microns(design["die"][3] - design["die"][1], design["dbu"])
    print(f"{design['name']}: die {width} x {height} um, {len(rows)} pins of {len(ports)} ports")
    for edge, count in counts.items():
        print(f"{edge:6} {count:5} pins, {ALONG[edge]}, {os.path.join(args.out, edge + '.csv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
