#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLICE = re.compile(r"^\s*sdu_slice\s+(\\?\S+)\s*\(", re.M)


def connection(text, start, end, pin):
    match = re.compile(rf"\.{pin}\s*\((\{{[^}}]*\}}|[^()]*)\)").search(text, start, end)
    if match is None:
        raise ValueError(f"no .{pin} connection")
    return match


def main():
    parser = argparse.ArgumentParser(description="copy of the top's netlist with register stages added on each slice's released input")
    parser.add_argument("--stages", type=int, default=2)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    edits = []
    slices = 0
    for found in SLICE.finditer(text):
        name = found.group(1).lstrip("\\")
        end = text.index(";", found.end())
        try:
            released = connection(text, found.start(), end, "released")
            clock = connection(text, found.start(), end, "clk").group(1).strip()
        except ValueError as error:
            print(f"add_release_stages: {name}: {error}")
            return 1
        bits = [bit.strip() for bit in released.group(1).strip("{}").split(",")]
        if len(bits) != 8:
            print(f"add_release_stages: {name}: released has {len(bits)} bits, 8 expected")
            return 1

        # each stage is a flop and an inverter, so the mask keeps its polarity
        cells = []
        prefix = f"release_stage_{name}"
        current = bits
        for stage in range(options.stages):
            inverted = [f"{prefix}_{stage}_n[{index}]" for index in range(8)]
            delayed = [f"{prefix}_{stage}[{index}]" for index in range(8)]
            cells.append(f"wire [7:0] {prefix}_{stage}_n;\n wire [7:0] {prefix}_{stage};\n")
            for index, bit in enumerate(reversed(current)):
                cells.append(f" DFFHQNx1_ASAP7_75t_R {prefix}_{stage}_flop_{index} (.CLK({clock}),\n"
                             f"    .D({bit}),\n    .QN({inverted[index]}));\n")
                cells.append(f" INVx1_ASAP7_75t_R {prefix}_{stage}_inverter_{index} (.A({inverted[index]}),\n"
                             f"    .Y({delayed[index]}));\n")
            current = list(reversed(delayed))
        edits.append((found.start(), found.start(), "".join(cells)))
        edits.append((released.start(), released.end(), f".released({{{', '.join(current)}}})"))
        slices += 1

    if slices != 4:
        print(f"add_release_stages: {slices} slice instances found, 4 expected")
        return 1
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(options.output).write_text(text)
    print(f"add_release_stages: {options.stages} register stages added on the released input of each of {slices} slices")
    return 0


if __name__ == "__main__":
    sys.exit(main())
