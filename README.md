# Balsam-SDU

Balsam-SDU is the store drain unit of one core of a weakly ordered server CPU.
It takes two committed stores per cycle from the core, gains ownership of their
lines from the L2, merges the stores in line buffers and writes the lines into
the core's four L1D banks. Fences split the store stream into epochs, and a
store becomes visible only once every store of every earlier epoch is written
or held in an owned line. The unit is built in ASAP7 for 800 MHz as one top
level (`sdu_top`), four slice partitions placed from one master (`sdu_slice`)
and one tracker partition (`sdu_tracker`), with 20 SRAM macros.

<img src="doc/images/sdu_top_routed.png" width="200" alt="sdu_top routed, run top-17">

The picture shows the routed top (run top-17): the tracker at the north, slices
0 to 3 below it, the top's logic in the west strip, the south band and the
channels, and the top's M7 wires over the partitions.

**Status: every level gives SIGNOFF PASS** in a whole sign-off run (runs
slice-11, tracker-07 and top-17, with all four slices placed from one master),
and the project's own checks below pass, flat timing across the hierarchy
included (run flat-01). Figures that rest on the SRAM's typical-only timing view are
estimates. The sign-off deck judges a sample of the layout's windows (130 of
648 at the top), and the top's static drop is taken with the supply at its M9
pins.

**RTL freeze:** the RTL is frozen at commit 85ac8c3. None of the layout and
sign-off runs since then has called for an RTL change. From here on an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| commit throughput, sustained workload | at least 2,000 stores per 1,000 cycles | 2,000 | testbench `test=workload`, RTL | 85ac8c3 |
| release latency, directed case | at most 8 cycles | 7 on RTL; 7 on the routed netlists of all levels together | testbench `test=latency`; `make netlist-latency` | 85ac8c3 |
| throughput with one store per line | stated bound of about 1.9 new lines per cycle | 1,676 stores per 1,000 cycles | testbench `test=new_line`, RTL | 85ac8c3 |
| coverage of lines and branches, all runs | at least 90% at every level | slice 100% and 100%, tracker 100% and 100%, top 99.4% and 98.4% | sign-off `coverage` check | a8e99f4 |
| mutants caught, all modules and control logic | at least 26 of 30 and 14 of 20 | slice 30 and 18, tracker 29 and 19, top 28 and 18 | sign-off `mutants` check at each level | 2a02978 |
| slice size | about 23,000 cells | 22,468 cells synthesized, 26,952 routed | synthesis; `make targets` on slice-11 | 2beb56e |
| tracker size | about 20,000 cells | 18,621 cells synthesized, 22,011 routed | synthesis; `make targets` on tracker-07 | b72a839 |
| top's own size | about 11,000 cells | 7,086 cells synthesized, 19,630 routed (about 5,000 of them hold buffers) | synthesis; `make targets` on top-17 | 49d6485 |
| slice setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +61.6 ps at SS, hold +8.6 ps at FF | sign-off, slice-11: SIGNOFF PASS | 2beb56e |
| tracker setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +65.7 ps at SS, hold +8.2 ps at FF | sign-off, tracker-07: SIGNOFF PASS | b72a839 |
| top setup and hold on the partition views, both modes, SS/TT/FF | met | setup +184.5 ps at SS, hold +6.7 ps at FF | sign-off, top-17: SIGNOFF PASS | 2a02978 |
| setup and hold flat, both modes, SS and FF | met | setup +61.6 ps at SS, hold +1.8 ps at FF (a commit input), every partition port met; partition port registers within 8.4 ps of the top's | `make flat-timing`, run flat-01 on slice-11, tracker-07, top-17 | af99a76 |
| static IR drop | 1% a partition, 2% at the top | slice 0.65%, tracker 0.20%, top 1.77% | sign-off `ir` on slice-11, tracker-07, top-17 | 2a02978 |
| DRC and LVS | clean | pass at every level (deck on sampled windows, no class beyond a stock block's) | sign-off `drc`, `lvs` | 2a02978 |
| SLVT share per level | at most 28% | slice 4.1%, tracker 3.3%, top 4.6% | `make targets` on slice-11, tracker-07, top-17 | 49d6485 |
| utilization | start 52% slices, 50% tracker | 56.6% and 55.1% routed | `make targets` on slice-11, tracker-07 | b72a839 |
| channels between partitions | at most 12 um | 10.848 um | `make targets` on top-17 | 49d6485 |
| M6 left to the top | a third of the partitions' M6 tracks | slice 33.6%, tracker 33.5% | `make targets` on slice-11, tracker-07 | b72a839 |
| die outline | twice as tall as wide | 176.64 x 353.28 um | outline placed-08 | 27ed04d |
| scan chains | every chain shifts | 7 chains of 2,904, 96, 3,997 and 4 x 7,143 registers pass on the routed netlists | `make scan` on top-17 | 49d6485 |
| no control output unknown after reset | met | passes on RTL and on the routed netlists | `make fourstate` | 78e1f6c |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the
design review table, the two protocol models (`make model`, outside CI), the
RTL of every level at full size, the self-checking testbench with ten runs,
the constraints of both modes, synthesis and equivalence of each level, the
floorplan, power grids, scan chains, clock trees and routing of every level,
the partition views (abstract and Liberty at SS, TT and FF) and the hand-off
views (`make handoff`), whole sign-off runs of the slice and the tracker with
SIGNOFF PASS, and the project's own checks listed below.

Open: fast-corner hold is met by the flow's 8 ps margin alone in every level
(+8.6, +8.2 and +6.7 ps), and flat timing finds the commit inputs 4.9 ps
tighter (+1.8 ps), since its mean clock arrival also counts the partitions'
registers. The bound on clock offset between levels (62.5 ps, 5% of the
period) is the project's own, since the specification gives none. The top carries about 5,000
hold buffers, since its own registers spread over about 120 ps of clock
arrival. L2 requests are sent round-robin, not oldest epoch first, which can
delay an older epoch when L2 credits are few (performance only).

## Building and testing

The test command is

    make ci

It runs the sign-off command's source checks (`lock`, `design`, `bench`,
`coverage` and `mutants`) at each level, synthesis, the flow of `sdu_slice`
through placement, an equivalence check of the placed slice against its RTL,
the sign-off command's early checks at every level, the floorplan check
(`flow/check_floorplan.py`), the constraint guards of the flow
(`make guards-selftest`: the slice's flow must stop before global placement on
a constraint that names nothing and on one that leaves endpoints unconstrained,
both kept in `tests/cases/constraints`) and the pin order check on bad DEFs
(`make pin-order-selftest`).

`make signoff` rebuilds every level from the sources to GDS, with the
post-route ECO of each level, runs a whole sign-off of the slice, the tracker
and the top in turn, then the project's own checks, and builds the hand-off
last. Any failure fails the target, and every part still runs.

| target | check |
|---|---|
| `make fourstate` | four-state reset simulation of the RTL and the routed netlists |
| `make scan`, `make scan-broken` | scan shift through every chain of the routed netlists, and faulty chains that must fail |
| `make netlist-latency`, `make netlist-latency-broken` | the release latency case on the routed netlists of all levels together, and a slowed copy that must fail |
| `make targets`, `make targets-selftest` | SLVT share, utilization, channels, pin sides and layer use on the routed layouts, and bad inputs that must fail |
| `make flat-timing`, `make flat-selftest` | flat timing across the hierarchy in both modes at SS and FF, the partition port table, clock insertion across levels, and bad inputs that must fail |
| `make guards-selftest`, `make pin-order-selftest` | the flow's stops on bad constraints, and the pin order check on bad DEFs |

`make handoff` builds `build/handoff`: for each level the GDS, the LEF
abstract, Liberty at SS, TT and FF, the final netlist, sign-off's parasitics at
SS, TT and FF, and the constraints of both modes written out on the routed
layout (for a partition, its budgets); for the top also its pin orders by edge
(`pins/`, from `flow/pin_order.py`) and, in `flat/`, the flat timing reports of
both modes at SS and FF with the partition port table; and the budget document.
The integration notes are in `doc/integration.rst`. Stages are redone when the
content of an input, a script or a stage's commands changes (`flow/stamps.mk`),
not when a date does.

Other targets: `make bench` (the testbench runs), `make model` (the protocol
models), `make synth`, `make route-slice`, `make route-tracker`, `make views`,
`make route-top`, `make clock-report-top` (the top's register arrivals and hold
buffers by path class).

The project needs the machine's sign-off command, `signoff`, which judges
every level from `signoff/NAME.toml`; only its SIGNOFF PASS signs a level off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform, Verilator and the
tools named in `tools/README.rst`, which lists which tool runs each step.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `tb/` | the self-checking top-level testbench and its models |
| `tests/` | scan shift and netlist latency benches, four-state bench, bad inputs of the own checks |
| `proto/` | the protocol models |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan generator, pins, power grid, placement, clock, routing, views and checks |
| `tools/` | everything that names a particular tool |
| `designs/`, `signoff/` | sign-off descriptions, locked limits and open items |
| `doc/` | specification, interface, budgets, targets, flat timing, netlist simulation, review, models |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
