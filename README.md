# Balsam-SDU

Balsam-SDU is the store drain unit of one core of a weakly ordered server CPU.
It takes two committed stores per cycle from the core, gains ownership of their
lines from the L2, merges the stores in line buffers and writes the lines into
the core's four L1D banks. Fences split the store stream into epochs, and a
store becomes visible only once every store of every earlier epoch is written
or held in an owned line. The unit is built in ASAP7 for 800 MHz as one top
level (`sdu_top`), four slice partitions placed from one master (`sdu_slice`)
and one tracker partition (`sdu_tracker`), with 20 SRAM macros.

<img src="doc/images/sdu_top_routed.png" width="200" alt="sdu_top routed, run top-20">

The picture shows the routed top (run top-20): the tracker at the north, slices
0 to 3 below it, the top's logic in the west strip, the south band and the
channels, and the top's M7 wires over the partitions.

**Status: release 1.0, signed off.** Release 1.0 was built from commit 867186e
and is tagged `v1.0`. `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) from a fresh clone of that commit with an empty
build folder (the release build clean-02) gives SIGNOFF PASS at `sdu_slice`,
`sdu_tracker` and `sdu_top` with nothing open, all four slices placed from one
master. Every one of the project's own checks passes, flat timing across the
hierarchy included, and the hand-off is built from the three release runs. The
layouts are exactly those of runs slice-12, tracker-08 and top-20, and of the
earlier clean build clean-01, to the last figure. The commits after 867186e
change the README, the documents and the run records only. Figures that rest
on the SRAM's typical-only timing view are estimates. The sign-off deck judges
a sample of the layout's windows (130 of 648 at the top), and the top's static
drop is taken with the supply at its M9 pins.

The hand-off views for chip integration are built by `make handoff` into
`build/handoff` (see below), and `doc/integration.rst` tells how to place and
connect the block.

**RTL freeze:** the RTL is frozen at commit 85ac8c3. None of the layout and
sign-off runs since then has called for an RTL change. From here on an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit.

## Targets and results

All layout, sign-off and own-check figures come from the release build clean-02
of commit 867186e (`runs/clean-02.rst`), whose layouts are those of runs
slice-12, tracker-08 and top-20; the picture above is drawn from its routed top.

| target | specification | measured | run |
|---|---|---|---|
| commit throughput, sustained workload | at least 2,000 stores per 1,000 cycles | 2,000 | testbench `test=workload`, RTL |
| release latency, directed case | at most 8 cycles | 7 on RTL, 7 on the routed netlists of all levels together | testbench `test=latency`; `make netlist-latency` on slice-12, tracker-08, top-20 |
| throughput with one store per line | stated bound of about 1.9 new lines per cycle | 1,676 stores per 1,000 cycles | testbench `test=new_line`, RTL |
| coverage of lines and branches, all runs | at least 90% at every level | slice 100% and 100%, tracker 100% and 100%, top 99.4% and 98.4% | sign-off `coverage` check, clean-02 |
| mutants caught, all modules and control logic | at least 26 of 30 and 14 of 20 | slice 30 and 18, tracker 29 and 19, top 28 and 18 | sign-off `mutants` check at each level, clean-02 |
| slice size | about 23,000 cells | 22,468 synthesized, 28,321 routed (taps included, fill left out) | synthesis; `flow/cell_count.py` on slice-12 |
| tracker size | about 20,000 cells | 18,621 synthesized, 22,443 routed (taps included) | synthesis; `flow/cell_count.py` on tracker-08 |
| top's own size | about 7,100 cells (first estimate 11,000, see the specification) | 7,081 synthesized, 20,874 routed (taps included; 534 hold buffers) | synthesis; `flow/cell_count.py` on top-20 |
| whole design as placed | about 123,000 cells and 20 SRAMs | 156,601 cells without fill (114,931 from synthesis, 12,943 taps, 14,864 repair, 6,206 hold, 5,044 port buffers, 2,324 clock) and 20 SRAMs | `flow/cell_count.py` on slice-12, tracker-08, top-20 |
| slice setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +48.4 ps at SS, hold +7.3 ps at FF | sign-off, slice-12: SIGNOFF PASS |
| tracker setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +69.9 ps at SS, hold +5.4 ps at FF | sign-off, tracker-08: SIGNOFF PASS |
| top setup and hold on the partition views, both modes, SS/TT/FF | met | setup +158.7 ps at SS, hold +8.6 ps at FF | sign-off, top-20: SIGNOFF PASS |
| setup and hold flat, both modes, SS and FF | met | setup +48.3 ps at SS, hold +7.2 ps at FF, every partition port met; partition port registers within 12.8 ps of the top's | `make flat-timing`, flat-02 (clean-01), the same in clean-02 |
| top clock tree, skew among the top's own registers at SS | at most 30 ps (the project's bound for the redesigned tree) | 29.8 ps, mean arrival 259.7 ps, 534 hold buffers (4,966 in top-17) | sign-off and `make clock-report-top`, top-20 |
| static IR drop | 1% a partition, 2% at the top | slice 0.65%, tracker 0.20%, top 1.77% | sign-off `ir` on slice-12, tracker-08, top-20 |
| DRC and LVS | clean | pass at every level (deck on sampled windows, no class beyond a stock block's) | sign-off `drc`, `lvs` |
| SLVT share per level | at most 28% | slice 6.1%, tracker 3.4%, top 6.3% | `make targets` on slice-12, tracker-08, top-20 |
| utilization | start 52% slices, 50% tracker | 56.1% and 54.6% routed | `make targets` on slice-12, tracker-08 |
| channels between partitions | at most 12 um | 10.848 um | `make targets` on top-20 |
| M6 left to the top | a third of the partitions' M6 tracks | slice 33.6%, tracker 33.5% | `make targets` on slice-12, tracker-08 |
| die outline | twice as tall as wide | 176.64 x 353.28 um | locked goal on die area, outline placed-08 |
| scan chains | every chain shifts | 7 chains of 2,904, 96, 3,997 and 4 x 7,143 registers pass on the routed netlists | `make scan` on slice-12, tracker-08, top-20 |
| no control output unknown after reset | met | passes on RTL and on the routed netlists | `make fourstate` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the
design review table, the two protocol models (`make model`, outside CI), the
RTL of every level at full size, the self-checking testbench with ten runs,
the constraints of both modes, synthesis and equivalence of each level, the
floorplan, power grids, scan chains, clock trees, routing and the post-route
ECO of every level, the partition views, the hand-off views and the
integration notes (`doc/integration.rst`), and release 1.0: a clean build of
commit 867186e whose release runs sign off at every level with nothing open and
every own check passing, and `make handoff` run alone from a fresh clone of that
commit (40 minutes), which gave the same hand-off files.

Open: hold at FF is met by a few picoseconds at every level (+7.3, +5.4 and
+8.6 ps, flat +7.2 ps), all of it on scan links or on an input with a hold
budget of 0 ps, since repair aims at the flow's 8 ps margin on the flow's own
constraints. The bound on clock offset between levels (62.5 ps, 5% of the
period) is the project's own, since the specification gives none. The top's
skew of 29.8 ps at SS lies just inside its 30 ps bound. L2 requests are sent
round-robin, not oldest epoch first, which can delay an older epoch when L2
credits are few (performance only). The locked cell limits of sign-off's size
check (46,000, 40,000 and 22,000 cells) are twice the sizes that the
requirements give for the slice, the tracker and the top (23,000, 20,000 and
11,000; the top's planned size is now 7,100), so that check does not hold the
levels to them; the table above compares the synthesized sizes with the
specification's instead.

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
last. Any failure fails the target, and every part still runs. With
`SIGNOFF_FLAGS=--release` the sign-off runs take the release bars, as in the
release build of 1.0 (`make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`,
117 minutes on 15 cores, run clean-02).

| target | check |
|---|---|
| `make fourstate` | four-state reset simulation of the RTL and the routed netlists |
| `make scan`, `make scan-broken` | scan shift through every chain of the routed netlists, and faulty chains that must fail |
| `make netlist-latency`, `make netlist-latency-broken` | the release latency case on the routed netlists of all levels together, and a slowed copy that must fail |
| `make targets`, `make targets-selftest` | SLVT share, utilization, channels, pin sides and layer use on the routed layouts, and bad inputs that must fail |
| `make flat-timing`, `make flat-selftest` | flat timing across the hierarchy in both modes at SS and FF, the partition port table, clock insertion across levels, and bad inputs that must fail |
| `make guards-selftest`, `make pin-order-selftest` | the flow's stops on bad constraints, and the pin order check on bad DEFs |

`make handoff` builds `build/handoff`. Each level gets its GDS, the LEF
abstract, Liberty at SS, TT and FF, the final netlist, sign-off's parasitics at
SS, TT and FF, and the constraints of both modes written out on the routed
layout, which for a partition are its budgets. The top also gets its pin orders
by edge in `pins/` (from `flow/pin_order.py`). Run alone from a fresh checkout, it lays out
the three levels and takes sign-off's extraction only (`signoff run --only
parasitics`), in about 40 minutes; `make signoff` takes the parasitics of its
whole runs instead. The flat timing reports of both
modes at SS and FF with the partition port table go to `flat/`, beside a copy of
the budget document.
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
