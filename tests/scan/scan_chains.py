#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import AND2, FLOP, INVERTING, PASS, SCAN_FLOP, SPARE, Design, NetlistError, cell_directions, flop_count, read_netlist

# chains of the top's own registers, by the clock port that reaches them
OWN_CHAINS = {"clk": 0, "pclk": 1}


class Trace:
    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.partitions = []
        self.end = None
        self.fault = None

    @property
    def length(self):
        return len(self.flops) + sum(length for _, length in self.partitions)


# nets that carry scan_en itself, through buffers and pairs of inverters
def scan_enable_nets(design):
    found = set()
    seen = set()
    start = [(design.net(bit), False) for bit in design.module.bits("scan_en")]
    while start:
        net, inverted = start.pop()
        if net is None or (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if not inverted:
            found.add(net)
        for owner, pin in design.loads.get(net, []):
            if owner != "port" and PASS.match(owner.cell):
                start.append((design.pin_net(owner, "Y"), inverted != bool(INVERTING.match(owner.cell))))
    return found


# scan inputs reached through buffers, inverters and the output gate on scan_en
def next_stops(design, net, enables):
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverters = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in design.loads.get(net, []):
            if owner == "port":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin, inverters))
            elif SCAN_FLOP.match(owner.cell) and pin == "SI":
                stops.append(("flop", owner, inverters))
            elif owner.cell in design.modules and pin == "scan_in":
                stops.append(("partition", owner, inverters))
            elif PASS.match(owner.cell):
                frontier.append((design.pin_net(owner, "Y"), inverters + bool(INVERTING.match(owner.cell))))
            elif AND2.match(owner.cell):
                other = design.pin_net(owner, "B" if pin == "A" else "A")
                if other in enables:
                    frontier.append((design.pin_net(owner, "Y"), inverters))
    return stops


def trace(design, start, designs, enables):
    result = Trace()
    visited = set()
    net = design.net(start)
    while True:
        stops = next_stops(design, net, enables)
        if not stops:
            result.fault = f"net {net} reaches no scan input"
            return result
        if len(stops) > 1:
            names = ", ".join(owner if kind == "port" else f"{owner.name} ({kind})" for kind, owner, _ in stops)
            result.fault = f"net {net} reaches {len(stops)} scan inputs or outputs: {names}"
            return result
        kind, owner, inverters = stops[0]
        result.inverters += inverters
        if kind == "port":
            result.end = owner
            return result
        if owner.name in visited:
            result.fault = f"{owner.name} is reached twice, the chain closes on itself"
            return result
        visited.add(owner.name)
        if kind == "flop":
            result.flops.append(owner)
            net = design.pin_net(owner, "QN")
        else:
            inner = designs[owner.cell]
            inside = trace(inner, "scan_in", designs, scan_enable_nets(inner))
            if inside.fault is not None:
                result.fault = f"inside {owner.name}: {inside.fault}"
                return result
            result.partitions.append((owner.name, inside.length))
            result.inverters += inside.inverters
            net = design.pin_net(owner, "scan_out")


def ascending(bits):
    return sorted(bits, key=lambda bit: int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0)


# Every register of the level must be on a chain: a partition's registers on its one chain, the
# top's own by clock, and each partition's on the top chain that feeds its scan input.
def required_lengths(design, modules):
    module = design.module
    inputs = ascending(module.bits("scan_in"))
    required = {index: 0 for index in range(len(inputs))}
    members = {index: [] for index in range(len(inputs))}
    problems = []
    if len(inputs) == 1:
        required[0] = flop_count(modules, module.name)
        members[0].append(f"{required[0]} registers of {module.name}")
        return required, members, problems
    own = {}
    for instance in module.instances:
        if FLOP.match(instance.cell) and not SPARE.match(instance.name):
            clock = design.source(design.pin_net(instance, "CLK"), through_gates=True)
            if clock not in OWN_CHAINS:
                problems.append(f"register {instance.name} has no clock from {', '.join(OWN_CHAINS)}")
                continue
            own[clock] = own.get(clock, 0) + 1
        elif instance.cell in modules:
            source = design.source(design.pin_net(instance, "scan_in"))
            if source not in inputs:
                problems.append(f"{instance.name} takes its scan input from no scan_in port")
                continue
            count = flop_count(modules, instance.cell)
            required[inputs.index(source)] += count
            members[inputs.index(source)].append(f"{instance.name} ({instance.cell}, {count})")
    for clock, count in own.items():
        required[OWN_CHAINS[clock]] += count
        members[OWN_CHAINS[clock]].append(f"{count} own registers on {clock}")
    return required, members, problems


def main():
    parser = argparse.ArgumentParser(description="required and traced length of every scan chain of a level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--args", required=True, help="plusargs file for the testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        cells = cell_directions(options.cells)
        modules = {}
        for path in options.netlists:
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise NetlistError(f"module {name} is in both {modules[name].path} and {path}")
                modules[name] = module
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        designs = {name: Design(module, modules, cells) for name, module in modules.items()}
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    design = designs[options.top]
    for instance in design.module.instances:
        if not FLOP.match(instance.cell) and instance.cell not in cells and instance.cell not in modules \
                and not re.match(r"fakeregfile_", instance.cell):
            print(f"scan_chains: {instance.name} is a {instance.cell}, which no netlist or model defines")
            return 1

    required, members, problems = required_lengths(design, modules)
    for problem in problems:
        print(f"scan_chains: {problem}")
    if problems:
        return 1

    enables = scan_enable_nets(design)
    inputs = ascending(design.module.bits("scan_in"))
    outputs = ascending(design.module.bits("scan_out"))
    lines = [f"+scan_chains={len(inputs)}"]
    print(f"{'chain':<6} {'required':>8} {'traced':>8} {'inverters':>9}  structure")
    for index, port in enumerate(inputs):
        found = trace(design, port, designs, enables)
        expected_end = outputs[index]
        if found.fault is None and found.end != expected_end:
            found.fault = f"ends at {found.end} instead of {expected_end}"
        if found.fault is None:
            structure = f"stitched to {found.end}"
        elif not found.flops and not found.partitions:
            source = design.source(design.net(expected_end))
            driver = design.driver.get(design.net(expected_end))
            tied = driver is not None and driver[0] != "port" and driver[0].cell.startswith("TIE")
            structure = f"not stitched ({port} {found.fault.split(' ', 2)[2]}, {expected_end} " \
                        f"{'tied to a constant' if tied else 'driven from ' + str(source)})"
        else:
            structure = f"broken: {found.fault}"
        traced = found.length if found.fault is None else "-"
        print(f"{index:<6} {required[index]:>8} {traced:>8} {found.inverters:>9}  {structure}; holds {', '.join(members[index]) or 'nothing'}")
        lines.append(f"+scan_length{index}={required[index]}")
    with open(options.args, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
