#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Design, NetlistError, cell_directions, read_netlist
from scan_chains import scan_enable_nets, trace

SCAN_INPUT = re.compile(r"\.SI\s*\(\s*([^)]*?)\s*\)")


def scan_input(text, flop):
    match = SCAN_INPUT.search(text, flop.start, flop.end)
    if match is None:
        raise NetlistError(f"no SI connection on {flop.name}")
    return match


def main():
    parser = argparse.ArgumentParser(description="copy of a level's netlist with one scan chain fault")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--fault", required=True, choices=["cut", "swap", "invert"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    try:
        modules = read_netlist(options.netlist)
        design = Design(modules[options.top], modules, cell_directions(options.cells))
        chain = trace(design, "scan_in", {options.top: design}, scan_enable_nets(design))
        if chain.fault is not None or len(chain.flops) < 4:
            raise NetlistError(f"the chain of {options.top} is not whole to begin with: {chain.fault}")
        flops = chain.flops
        middle = flops[len(flops) // 2]
        edits = []
        if options.fault == "cut":
            match = scan_input(text, middle)
            edits.append((match.start(), match.end(), ".SI()"))
            note = f"SI of {middle.name}, register {len(flops) // 2 + 1} of {len(flops)}, left open"
        elif options.fault == "swap":
            first = flops[len(flops) // 3]
            second = flops[2 * len(flops) // 3]
            first_match = scan_input(text, first)
            second_match = scan_input(text, second)
            edits.append((first_match.start(), first_match.end(), second_match.group(0)))
            edits.append((second_match.start(), second_match.end(), first_match.group(0)))
            note = f"SI of {first.name} and {second.name}, registers {len(flops) // 3 + 1} and " \
                   f"{2 * len(flops) // 3 + 1} of {len(flops)}, exchanged"
        else:
            match = scan_input(text, middle)
            edits.append((match.start(), match.end(), ".SI(scan_fault_inverted)"))
            edits.append((middle.start, middle.start,
                          f"wire scan_fault_inverted;\n INVx1_ASAP7_75t_R scan_fault_inverter (.A({match.group(1)}),\n"
                          f"    .Y(scan_fault_inverted));\n "))
            note = f"inverter put before SI of {middle.name}, register {len(flops) // 2 + 1} of {len(flops)}"
    except (NetlistError, KeyError) as error:
        print(f"break_chain: {error}")
        return 1

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(options.output).write_text(text)
    print(f"break_chain: {options.fault}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
