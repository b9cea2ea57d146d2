#!/usr/bin/env python3
"""Lists the routing layers and vias of named nets in a DEF, with the wire length on each layer."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    args = parser.parse_args()
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    found = set()
    layers = {}
    vias = {}
    section = False
    statement = ""
    with open(args.def_file) as text:
        for line in text:
            stripped = line.strip()
            if re.match(r"^NETS \d+", stripped):
                section = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not section:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 2 or words[0] != "-" or words[1].replace("\\\\", "") not in wanted:
                continue
            found.add(words[1].replace("\\\\", ""))
            text_of = " ".join(words)
            for part in re.split(r"\b(?:ROUTED|NEW)\b", text_of)[1:]:
                part = part.strip().rstrip(";").strip()
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                # a patch's rectangle is no point of the path, and * repeats the point before
                part = re.sub(r"RECT \( [-\d ]+ \)", "", part)
                points = []
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if len(points) > 1:
                    length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
                    layers[layer] = layers.get(layer, 0) + length
                for via in re.findall(r"\) (\w+)(?: ;|$| \()", part):
                    if not re.match(r"^(RECT|MASK|VIRTUAL)$", via):
                        vias[via] = vias.get(via, 0) + 1
    missing = wanted - found
    if missing:
        print(f"eco_layers: nets not in {args.def_file}: {', '.join(sorted(missing)[:5])}")
        return 1
    print("layers of the changed nets' wires: " + ", ".join(
        f"{layer} {length / 1000:.1f} um" for layer, length in sorted(layers.items())))
    print("vias of the changed nets: " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
