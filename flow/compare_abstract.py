#!/usr/bin/env python3
"""Compare a partition's LEF abstract with the one that the levels above were laid out from.

The macro's class, size, origin and site, every pin (its direction, use and every shape) and
every obstruction on the kit's routing and cut layers must be equal. Obstructions on the other
layers (threshold-voltage implants and wells) follow the cells inside the partition, which an
ECO changes; they are counted and listed per layer, not judged. With --pins-only, which serves
a level laid out again, no obstruction is judged, since they follow its new routing. A port
that has become a bus keeps its old shapes on the bit that --renamed names, and pins new in the
abstract are allowed where their names match --added. Any line that the script does not read,
or a file without a macro, fails it.

    compare_abstract.py --tech TECH.lef --new NEW.lef --old OLD.lef [--pins-only]
        [--renamed OLD=NEW ...] [--added REGEX]
"""
import argparse
import collections
import re
import sys


def layer_types(path):
    """The TYPE of each layer in a technology LEF."""
    types = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[1] != "LEF58_TYPE" and len(words) == 2:
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                types[layer] = words[1]
                layer = None
            elif words[:1] == ["END"] and layer and words[1:] == [layer]:
                layer = None
    return types


class Abstract:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.pins = {}
        self.obstructions = collections.defaultdict(set)
        self.macros = 0
        self.unread = []
        self.read()

    def read(self):
        section = None   # None, "units", "macro", "pin", "obs"
        pin = None
        layer = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if section is None:
                    if head == "MACRO":
                        section = "macro"
                        self.macros += 1
                        self.header.append(" ".join(words))
                    elif head == "UNITS":
                        section = "units"
                    elif head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words == ["END", "LIBRARY"]:
                        self.header.append(" ".join(words))
                    else:
                        self.unread.append((number, line.rstrip()))
                elif section == "units":
                    if words == ["END", "UNITS"]:
                        section = None
                    elif head == "DATABASE":
                        self.header.append(" ".join(words))
                    else:
                        self.unread.append((number, line.rstrip()))
                elif section == "macro":
                    if head == "PIN":
                        section, pin = "pin", words[1]
                        self.pins[pin] = []
                    elif head == "OBS":
                        section = "obs"
                    elif head == "END":
                        section = None
                    elif head in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
                        self.header.append(" ".join(words))
                    else:
                        self.unread.append((number, line.rstrip()))
                elif section in ("pin", "port"):
                    if head == "END" and words[1:] == [pin]:
                        section, pin = "macro", None
                    elif head in ("PORT", "DIRECTION", "USE", "SHAPE", "LAYER", "RECT", "POLYGON", "VIA",
                                  "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                                  "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "END", "CLASS", "MUSTJOIN"):
                        self.pins[pin].append(" ".join(words))
                    else:
                        self.unread.append((number, line.rstrip()))
                elif section == "obs":
                    if head == "END" and len(words) == 1:
                        section, layer = "macro", None
                    elif head == "LAYER":
                        layer = words[1]
                    elif head in ("RECT", "POLYGON") and layer:
                        self.obstructions[layer].add(" ".join(words))
                    else:
                        self.unread.append((number, line.rstrip()))
        if section is not None:
            self.unread.append((0, f"file ends inside a {section} section"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--pins-only", action="store_true")
    parser.add_argument("--renamed", action="append", default=[], metavar="OLD=NEW")
    parser.add_argument("--added", metavar="REGEX")
    args = parser.parse_args()
    renamed = dict(pair.split("=", 1) for pair in args.renamed)

    types = layer_types(args.tech)
    if not any(kind == "ROUTING" for kind in types.values()):
        print(f"FAIL no routing layers read from {args.tech}")
        return 1
    new, old = Abstract(args.new), Abstract(args.old)
    failures = []
    for abstract in (new, old):
        if abstract.macros != 1:
            failures.append(f"{abstract.path}: {abstract.macros} macros, not one")
        for number, text in abstract.unread[:5]:
            failures.append(f"{abstract.path}:{number}: not read: {text}")

    if new.header != old.header:
        failures.append(f"macro header differs: {new.header} against {old.header}")
    old_pins = {renamed.get(name, name): shapes for name, shapes in old.pins.items()}
    missing = sorted(set(old_pins) - set(new.pins))
    extra = sorted(set(new.pins) - set(old_pins))
    added = [pin for pin in extra if args.added and re.fullmatch(args.added, pin)]
    extra = [pin for pin in extra if pin not in added]
    if missing or extra:
        failures.append(f"pins missing {missing[:5]}, pins added {extra[:5]}")
    changed = sorted(pin for pin in set(new.pins) & set(old_pins) if new.pins[pin] != old_pins[pin])
    if changed:
        failures.append(f"{len(changed)} pins differ, the first {changed[0]}")
    print(f"pins: {len(new.pins)} and {len(old.pins)}, {len(changed)} differ, {len(added)} new as allowed")

    for layer in sorted(set(new.obstructions) | set(old.obstructions)):
        kind = types.get(layer)
        a, b = new.obstructions[layer], old.obstructions[layer]
        differ = len(a ^ b)
        judged = kind in ("ROUTING", "CUT") and not args.pins_only
        print(f"obstructions {layer:6s} {kind or 'unknown':11s} {len(a):6d} {len(b):6d} "
              f"{differ:6d} differ{'' if judged else ', not judged'}")
        if kind is None:
            failures.append(f"layer {layer} is not in {args.tech}")
        elif judged and differ:
            failures.append(f"{differ} obstruction shapes on {layer} differ")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"same pins{'' if args.pins_only else ' and routing obstructions'}: {args.new} and {args.old}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
