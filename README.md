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

**Status: release 1.1, built and judged; SIGNOFF PASS at the tracker, and not at the slice
and the top, for a limitation of the sign-off command.** Release 1.1 changes one thing against release 1.0: L2
ownership requests now leave oldest epoch first, so that few L2 request credits no longer
let younger epochs hold up the oldest epoch's release. It was made the way a late
functional change is made on a block whose neighbours are already laid out: the slices are
those of 1.0, the tracker was synthesized and laid out again inside its 1.0 outline, pins,
power grid and M6 bands, and the top is 1.0's routed top with the new tracker's views, which
the post-route ECO found nothing to repair on. The block's outline, pins, abstract, pin files
and written constraints (its budgets) are those of 1.0 byte for byte; its scan chain through the tracker is 55
registers longer. `doc/integration.rst` tells the chip integrator what changed.

Release 1.1 is commit e6fe1b2 (e6fe1b274be4761f6cb0b07795df88ad366a7294), and its release build clean-03 (`make signoff`
with the release bars from a fresh clone with an empty build folder, `runs/clean-03.rst`)
gives SIGNOFF PASS at `sdu_tracker`, with its frozen check against 1.0's tracker. At
`sdu_slice` and `sdu_top` every check passes but the frozen check, which sign-off cannot run
there: it stops on a start whose content equals the final layout's, and the slice and the
top's DEF of 1.1 are those of 1.0 byte for byte (1.0's databases cannot stand as the start,
since sign-off's OpenROAD reads no database of the flow's newer schema). Those two rows stand
in `signoff/pending` with reasons that start with `tool:`, and `make eco-views` stands in:
it finds the slice's DEF, netlist, GDS and abstract and the top's DEF, netlist, abstract and
pin orders equal to 1.0's. With the release bars an open row fails a run, so the slice's and
the top's release runs end in SIGNOFF FAIL on those rows alone, and the top's `levels` check
follows the slice's verdict (a third `tool:` row). Every one of the project's own checks
passes, flat timing across the hierarchy included.

Release 1.0 is commit 867186e (`git checkout 867186e`), signed off with SIGNOFF PASS at every
level in its release build clean-02. A clone of this repository holds no tags, so releases
are named by their commits:

| release | commit | release build | check out with |
|---|---|---|---|
| 1.1 | e6fe1b274be4761f6cb0b07795df88ad366a7294 | clean-03 | `git checkout e6fe1b2` |
| 1.0 | 867186e599598828d0ac3ebcaf434a2e4a9f3b18 | clean-02 | `git checkout 867186e` |

In a checkout of 1.1, `make release-1.0` lays 1.0 out again from its commit in
`build/release-1.0`, which is the start of the ECO and of the frozen checks.

`rtl/` and `tb/` hold release 1.1's sources: release 1.0's with 1.1's change of the L2
request order in the tracker and the three tests that came with it (`test=l2_order`, which
failed on the 1.0 RTL, `runs/l2-order-01.rst`, and two cases for mutants that had survived:
the wrapped epoch index of `test=l2_order` and an epoch that retires while the next one holds
a slice's other buffers, in `test=hazards`). In the commits of 1.1 these stood as patches in
`eco/` on 1.0's sources; the testbench is now locked as it is. Work towards release 2.0, the
900 MHz grade in the same outline and pins (see the architecture's section on the 900 MHz
grade), has begun on this tree; until it is signed off the tree's layout flow still builds
1.1.
Figures that rest on the SRAM's typical-only timing view are estimates. The sign-off deck
judges a sample of the layout's windows, and the top's static drop is taken with the supply
at its M9 pins.

The hand-off views for chip integration are built by `make handoff` into `build/handoff`
(see below), and `make handoff-changes` lists which of its files differ from 1.0's.

## Targets and results

All layout, sign-off and own-check figures come from the release build clean-03 of commit
e6fe1b2 (`runs/clean-03.rst`), whose layouts are those of slice-12 (1.0's
slice), tracker-09 and top-21 (1.0's top-20, unchanged by the ECO); the picture above is
drawn from 1.0's routed top, which the ECO left as it was. Testbench figures are on the RTL
of 1.1.

| target | specification | measured | run |
|---|---|---|---|
| commit throughput, sustained workload | at least 2,000 stores per 1,000 cycles | 2,000 | testbench `test=workload` |
| release latency, directed case | at most 8 cycles | 7 on RTL, 7 on the routed netlists of all levels together | testbench `test=latency`; `make netlist-latency` on slice-12, tracker-09, top-21 |
| throughput with one store per line | stated bound of about 1.9 new lines per cycle | 1,692 stores per 1,000 cycles (1,676 in 1.0) | testbench `test=new_line` |
| L2 requests with one request credit per lane (release 1.1) | oldest epoch first; the oldest epoch's release at most 80 cycles later than with ample credits (this release's goal) | oldest first in every round; 75 cycles later (155 in 1.0) | testbench `test=l2_order`; sign-off goal at the tracker and the top |
| coverage of lines and branches, all runs | at least 90% at every level | slice 100% and 100%, tracker 100% and 100%, top 99.4% and 98.4% | sign-off `coverage` check, clean-03 |
| mutants caught, all modules and control logic | at least 26 of 30 and 14 of 20 | slice 30 and 18, tracker 29 and 19, top 29 and 18 | sign-off `mutants` check at each level, clean-03 |
| slice size | about 23,000 cells | 22,468 synthesized, 28,321 routed (taps included, fill left out) | synthesis; `flow/cell_count.py` on slice-12 |
| tracker size | about 20,000 cells | 20,689 synthesized (18,621 in 1.0), 24,748 routed (taps included) | synthesis; `flow/cell_count.py` on tracker-09 |
| top's own size | about 7,100 cells (first estimate 11,000, see the specification) | 7,081 synthesized, 20,874 routed (taps included; 534 hold buffers) | synthesis; `flow/cell_count.py` on top-21 |
| whole design as placed | about 123,000 cells and 20 SRAMs | 158,906 cells without fill (116,940 from synthesis, 12,943 taps, 15,031 repair, 6,265 hold, 5,011 port buffers, 2,427 clock) and 20 SRAMs | `flow/cell_count.py` on slice-12, tracker-09, top-21 |
| slice setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +48.4 ps at SS, hold +7.3 ps at FF | sign-off of slice-12 in clean-03 |
| tracker setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +38.4 ps at SS, hold +6.0 ps at FF | sign-off of tracker-09 in clean-03: SIGNOFF PASS |
| top setup and hold on the partition views, both modes, SS/TT/FF | met | setup +113.1 ps at SS, hold +8.6 ps at FF | sign-off of top-21 in clean-03 |
| setup and hold flat, both modes, SS and FF | met | setup +38.4 ps at SS, hold +6.0 ps at FF, every partition port met; partition port registers within 16.7 ps of the top's | `make flat-timing` in clean-03 |
| top clock tree, skew among the top's own registers at SS | at most 30 ps (the project's bound for the redesigned tree) | 29.8 ps, mean arrival 259.7 ps, 534 hold buffers: the tree of top-20, which top-21 keeps | sign-off and `make clock-report-top`, top-20 |
| static IR drop | 1% a partition, 2% at the top | slice 0.65%, tracker 0.20%, top 1.77% | sign-off `ir` in clean-03 |
| DRC and LVS | clean | pass at every level (deck on sampled windows, no class beyond a stock block's) | sign-off `drc`, `lvs`, clean-03 |
| SLVT share per level | at most 28% | slice 6.1%, tracker 4.1%, top 6.3% | `make targets` on slice-12, tracker-09, top-21 |
| utilization | start 52% slices, 50% tracker | 56.1% and 57.9% routed | `make targets` on slice-12, tracker-09 |
| channels between partitions | at most 12 um | 10.848 um | `make targets` on top-21 |
| M6 left to the top | a third of the partitions' M6 tracks | slice 33.6%, tracker 33.5% | `make targets` on slice-12, tracker-09 |
| die outline | twice as tall as wide | 176.64 x 353.28 um | locked goal on die area, outline placed-08 |
| scan chains | every chain shifts | 7 chains of 2,904, 96, 4,052 and 4 x 7,143 registers pass on the routed netlists | `make scan` on slice-12, tracker-09, top-21 |
| no control output unknown after reset | met | passes on RTL and on the routed netlists | `make fourstate` |
| the released interface kept (release 1.1) | the slice and the top unchanged; the tracker's ports, pins, pin order and outline kept | tracker: kept (sign-off's frozen check); slice and top: DEF, netlist and abstract (and the slice's GDS) equal to 1.0's, the top's pin orders too | sign-off `frozen` at the tracker; `make eco-views` |
| the top's abstract, pin files and budgets against 1.0 (release 1.1) | unchanged | equal byte for byte; the budget table unchanged | `make eco-views`, `make handoff-changes` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the design review
table, the two protocol models (`make model`, outside CI; they leave the order of L2
requests free, so release 1.1 did not run them again), the RTL of every level at full size,
the self-checking testbench with eleven runs, the constraints of both modes, synthesis and
equivalence of each level, the floorplan, power grids, scan chains, clock trees, routing and
the post-route ECO of every level, the partition views, the hand-off views, the integration
notes (`doc/integration.rst`), release 1.0 (commit 867186e, SIGNOFF PASS at every level with
nothing open), and in release 1.1 the oldest-epoch-first order of L2 requests: its failing
run on the 1.0 RTL, the RTL change, the tracker laid out again inside its 1.0 interface with
its frozen check passing, the top kept as 1.0 laid it out, and a release build with every own
check passing.

Open:

- Sign-off's frozen check at `sdu_slice` and `sdu_top`, and the top's `levels` check that
  follows the slice's verdict (`signoff/pending`, reasons `tool:`): sign-off stops the frozen
  check on a start equal to the final layout, and both levels are 1.0's unchanged. The byte
  comparison of `make eco-views` stands in. So release 1.1 has SIGNOFF PASS at the tracker
  only, and SIGNOFF FAIL with the release bars at the slice and the top on those rows alone.
- The tracker's abstract equals 1.0's in its pins and in its obstructions on every routing
  and cut layer, but not in its implant shapes (LVT, RVT and SLVT), which follow its new
  cells. The top does not read them: its abstract, DEF and DRC run on the merged GDS are
  unchanged or pass.
- Hold at FF is met by a few picoseconds at every level (+7.3 ps at the slice, +6.0 ps at the
  tracker, +8.6 ps at the top, flat +6.0 ps), on scan links or on inputs with a hold
  budget of 0 ps, since repair aims at the flow's 8 ps margin on the flow's own constraints.
- The tracker's setup margin at SS fell from +69.9 ps to +38.4 ps, on the new path from a
  request port into a bank's registered oldest-epoch class.
- The bound on clock offset between levels (62.5 ps, 5% of the period) is the project's own,
  since the specification gives none. The top's skew of 29.8 ps at SS lies just inside its
  30 ps bound.
- With one L2 request credit per lane, the oldest epoch's release still comes 75 cycles after
  its release with ample credits (155 in 1.0): the cost of the credits themselves, six round
  trips for the twelve requests of the oldest epoch.
- Mutants that survive in clean-03, as in 1.0: slice 104 and top 17 are equivalent; slice
  106 and tracker 13 and 105 change only order or timing that the specification leaves free;
  top 93 is a limit arriving early across the clock crossing, and top 92 (a bank's output
  reset clear) is not observable in simulation. Tracker 19 and top 30, which survived on the
  way to 1.1, are caught by the wrapped-epoch case of `test=l2_order` and the retire case of
  `test=hazards`.
- The locked cell limits of sign-off's size check (46,000, 40,000 and 22,000 cells) are twice
  the sizes that the requirements give for the slice, the tracker and the top (23,000, 20,000
  and 11,000; the top's planned size is now 7,100), so that check does not hold the levels to
  them; the table above compares the synthesized sizes with the specification's instead.

## Building and testing

The test command is

    make ci

It runs the sign-off command's source checks (`lock`, `design`, `bench`, `coverage` and
`mutants`) at each level, synthesis of every level with its equivalence proof, the flow of `sdu_slice` through placement, an
equivalence check of the placed slice against its RTL, the sign-off command's early checks
at every level, the floorplan check (`flow/check_floorplan.py`), the constraint guards of the
flow (`make guards-selftest`: the slice's flow must stop before global placement on a
constraint that names nothing and on one that leaves endpoints unconstrained, both kept in
`tests/cases/constraints`), the pin order check on bad DEFs (`make pin-order-selftest`) and
the hand-off comparison on bad inputs (`make handoff-diff-selftest`). On a clean clone of
e6fe1b2 with an empty home folder it took 15 minutes: 15 passed, 0 failed (with the patching
step, since left out).

`make signoff` builds release 1.1 from a fresh checkout: it lays out release 1.0 from its
commit (`make release-1.0`), synthesizes 1.1's tracker, takes 1.0's slice, lays the
tracker out again and runs the post-route ECO on 1.0's routed top (`make eco-layout`), runs a
whole sign-off of the slice, the tracker and the top in turn, then the project's own checks
on the layouts of 1.1, builds the hand-off, and last lists the hand-off files that differ from
1.0's (`make handoff-changes`). Any failure fails the target, and every part still runs. With
`SIGNOFF_FLAGS=--release` the sign-off runs take the release bars, as in the release builds
(`make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`: clean-02 of 1.0 in 117 minutes,
clean-03 of 1.1 in 157 minutes, on 15 cores). Sign-off cannot record figures in a
release run, so `runs/signoff.csv` is renewed by a run of its own with `--record`.

| target | check |
|---|---|
| `make fourstate` | four-state reset simulation of the RTL and the routed netlists |
| `make scan`, `make scan-broken` | scan shift through every chain of the routed netlists, and faulty chains that must fail |
| `make netlist-latency`, `make netlist-latency-broken` | the release latency case on the routed netlists of all levels together, and a slowed copy that must fail |
| `make targets`, `make targets-selftest` | SLVT share, utilization, channels, pin sides and layer use on the routed layouts, and bad inputs that must fail |
| `make flat-timing`, `make flat-selftest` | flat timing across the hierarchy in both modes at SS and FF, the partition port table, clock insertion across levels, and bad inputs that must fail |
| `make guards-selftest`, `make pin-order-selftest` | the flow's stops on bad constraints, and the pin order check on bad DEFs |
| `make eco-views`, `make eco-views-selftest` | the slice's and the top's abstracts, DEFs and netlists (and the slice's GDS) and the top's pin orders equal to 1.0's byte for byte, the tracker's abstract with 1.0's pins and routing obstructions (`flow/compare_abstract.py`), and four bad copies that must fail |
| `make handoff-diff-selftest` | `flow/handoff_diff.py` on ten cases, a truncated GDS and a missing folder |

`make handoff` builds the hand-off of release 1.1 in `build/handoff`. Each level gets its GDS, the LEF
abstract, Liberty at SS, TT and FF, the final netlist, sign-off's parasitics at
SS, TT and FF, and the constraints of both modes written out on the routed
layout, which for a partition are its budgets. The top also gets its pin orders
by edge in `pins/` (from `flow/pin_order.py`). Run alone, it lays out release 1.0 and the ECO and takes sign-off's extraction only (`signoff
run --only parasitics`); `make signoff` takes the parasitics of its whole runs instead. For
1.0 that took about 40 minutes from a fresh checkout; for 1.1 it was run alone only in the
working checkout, on layouts already built. The flat timing reports of both
modes at SS and FF with the partition port table go to `flat/`, beside a copy of
the budget document.
The integration notes are in `doc/integration.rst`. Stages are redone when the
content of an input, a script or a stage's commands changes (`flow/stamps.mk`),
not when a date does.

In the checkout of 1.1 the own checks run on the layouts of 1.1 as `make signoff` runs them
with `make eco-check-NAME` (for example `make eco-check-targets`).

Other targets: `make bench` (the testbench runs, `test=l2_order` among them), `make model` (the protocol models), `make release-1.0`, `make eco-synth`,
`make eco-layout`, `make eco-loop-report` (the tracker's epoch-count loop on the routed tracker
of 1.1 and of 1.0), `make handoff-1.0-release` (1.0's hand-off in its checkout),
`make handoff-changes`, and the targets of a level's layout as release 1.0 had them
(`make synth`, `make route-slice`, `make route-tracker`, `make views`, `make route-top`,
`make clock-report-top`, and `make handoff-1.0` for the hand-off of those layouts).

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
