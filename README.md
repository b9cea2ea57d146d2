# Balsam-SDU

Balsam-SDU is the store drain unit of one core of a weakly ordered server CPU.
It takes two committed stores per cycle from the core, gains ownership of their
lines from the L2, merges the stores in line buffers and writes the lines into
the core's four L1D banks. Fences split the store stream into epochs, and a
store becomes visible only once every store of every earlier epoch is written
or held in an owned line. The unit is built in ASAP7 for 900 MHz as one top
level (`sdu_top`), four slice partitions placed from one master (`sdu_slice`)
and one tracker partition (`sdu_tracker`), with 20 SRAM macros.

<img src="doc/images/sdu_top_routed.png" width="200" alt="sdu_top routed, run top-22">

The picture shows the routed top of release 2.0 (run top-22): the tracker at the north,
slices 0 to 3 below it, the top's logic in the west strip, the south band and the channels,
and the top's M7 wires over the partitions.

**Status: release 2.1, commit 2a3638d, built by its release build clean-05 (`make signoff`
with the release bars from a fresh clone): SIGNOFF PASS at `sdu_slice_900`,
`sdu_tracker_900` and `sdu_top_900`, each with its frozen check against release 2.0's routed
DEF of the same level. Every own check passes except one item: the top's spare flops miss
the 20 um reach in three stretches of its east strip (24.75 um at worst, open, below).**

Release 2.1 is release 2.0 with spare cells in the base layers of every level and a scripted
metal-only ECO stage, so that a late functional fix can be made in the metal and via layers
alone. Function, clocks, modes, ports, outlines, pins, budgets and the testbench are 2.0's.
`make grade-layout` lays out 2.0 (its routed DEFs equal clean-04's byte for byte, checked
against `runs/release-2.0-routed.sha256`) and then seeds the spares into free sites in place
of fill: every cell of 2.0 keeps its cell and place. Two rehearsal changes, one in the slice
master and one in the top's own logic, were made by the ECO stage on clean-05's layouts
and judged by sign-off with the base layers kept (SIGNOFF PASS each); they are not part of
the release.

Release 2.0 is the same block as release 1.1 (800 MHz) for the chip's faster bin, at
1.111 ns in `func`, laid out for the same chip floorplan: the top keeps 1.1's outline, pins,
pin orders and external delays, so the grade is a drop-in. Its one RTL change gates each
SRAM port's clock with its enable inside the SRAM wrapper, which halves the block's power
(76.1 mW against 142.4 mW in 1.1). `doc/integration.rst` tells the chip integrator what
changes from 2.0 to 2.1 and from 1.1 to 2.0.

| release 2.1 | figure | run |
|---|---|---|
| spares, slice master (all four placements) | 1,060 (15 regular RVT and 110 dense SLVT clusters), 4.0% of its cells | clean-05 |
| spares, tracker | 2,192 (274 dense clusters), 9.4% of its cells | clean-05 |
| spares, top | 1,008 (68 regular and 24 dense clusters) | clean-05 |
| reach of every kind, 20 um | slice 19.05 um, tracker 15.86 um, top 19.37 um but 24.75 um for the spare flops in the east strip | `make spares` in clean-05 |
| reach of every SLVT kind from logic under 80 ps, 5 um | slice 4.48 um, tracker 4.78 um, top 4.18 um | `make spares` in clean-05 |
| utilization without and with spares | slice 55.9% and 57.4%, tracker 58.7% and 64.1% | `make spares` in clean-05 |
| sign-off of the slice with spares | SIGNOFF PASS; setup +50.2 ps, hold +6.8 ps; frozen against 2.0: 1,185 cells added, none removed, resized or moved | release run in clean-05 |
| sign-off of the tracker with spares | SIGNOFF PASS; setup +35.8 ps, hold +5.4 ps; frozen against 2.0: 2,466 cells added, none removed, resized or moved | release run in clean-05 |
| sign-off of the top with spares, on the partitions with spares | SIGNOFF PASS; setup +75.7 ps, hold +7.3 ps, power 76.2 mW, drop 0.89%; frozen against 2.0: 1,100 cells added, none removed, resized or moved | release run in clean-05 |
| flat timing, both modes | setup +35.8 ps at SS, hold +6.8 ps at FF | `make flat-timing` in clean-05 |
| scan chains with spares | 2,904, 96, 4,052 and 4 x 7,143, as in 2.0 | `make scan` in clean-05 |
| rehearsal in the slice master (`eco/slice_stream`) | 28 dense SLVT spares within 6.16 um, on net2599 (66.7 ps in 2.0); SIGNOFF PASS with base layers kept, setup +49.1 ps, hold +6.8 ps; scan 7,143; flat +35.8 ps SS, +6.7 ps FF | `make rehearsals` on clean-05 (`runs/rehearsal-01.rst`) |
| rehearsal in the top (`eco/top_ready`) | 3 regular spares within 10.58 um, one a flop; SIGNOFF PASS with base layers kept, setup +75.5 ps, hold +7.3 ps; scan unchanged; flat +35.8 ps SS, +6.8 ps FF | `make rehearsals` on clean-05 (`runs/rehearsal-02.rst`) |

Releases are named by their commits, since a clone of this repository holds no tags:

| release | grade | commit | release build | check out with |
|---|---|---|---|---|
| 2.1 | 900 MHz, with spares | 2a3638dae7377ed1847e8ab774a45869883f3bb9 | clean-05 | `git checkout 2a3638d` |
| 2.0 | 900 MHz | 5f5ccb5abf510321136001c4a369bf363f168465 | clean-04 | `git checkout 5f5ccb5` |
| 1.1 | 800 MHz | e6fe1b274be4761f6cb0b07795df88ad366a7294 | clean-03 | `git checkout e6fe1b2` |
| 1.0 | 800 MHz | 867186e599598828d0ac3ebcaf434a2e4a9f3b18 | clean-02 | `git checkout 867186e` |

Each release builds from a fresh checkout of its commit with an empty build folder by
`make signoff` (with `SIGNOFF_FLAGS=--release` for the release bars), and its hand-off by
`make handoff`. In a checkout of 1.1 these build 1.1 as an ECO on 1.0, in a checkout of 2.0
they build 2.0, and in this tree they build 2.1, whose layout starts from 2.0's. Here `make
release-1.0` lays 1.0 out from its commit into `build/release-1.0`, whose routed top, equal
to 1.1's byte for byte, stands for 1.1's abstract and pin orders in the grade's interface
check. The commits after 5f5ccb5 take 1.1's ECO targets out of the makefiles, which could no
longer build 1.1 from this tree's sources, and add 2.1's spare and ECO stages; the commits
after 2a3638d change documents, run records and the reasons of pending rows only.

`rtl/` and `tb/` hold the sources of releases 2.0 and 2.1, which changes none. The testbench is release 1.1's (1.0's with the
three tests that came with 1.1's change of the L2 request order: `test=l2_order`, its
wrapped-epoch case and the retire case of `test=hazards`) and is locked for the grade. The
RTL is 1.1's with the SRAM port clocks gated. In the commits of 1.1, 1.1's changes stood as
patches in `eco/` on 1.0's sources; `eco/` now holds the change sets of 2.1's two
rehearsals.

Figures that rest on the SRAM's typical-only timing view are estimates. The sign-off deck
judges a sample of the layout's windows, and the top's static drop is taken with the supply
at its M9 pins.

## Targets and results

Layout, sign-off and own-check figures come from the release build clean-05 of commit 2a3638d
(`runs/clean-05.rst`), whose layouts are 2.0's (slice-13, tracker-10 and top-22 of clean-04,
byte for byte) with the spares of spares-01. Cell counts are of 2.0's layouts, before the
spares. Testbench figures are on the RTL of 2.0, which 2.1 keeps.

| target | specification | measured | run |
|---|---|---|---|
| clock | `clk` at 1.111 ns in `func` (900 MHz), `pclk` at 10 ns, every clock 10 ns in `shift` | as specified | sign-off limits of the `_900` levels |
| commit throughput, sustained workload | at least 2,000 stores per 1,000 cycles | 2,000 | testbench `test=workload` |
| release latency, directed case | at most 8 cycles | 7 on RTL, 7 on the routed netlists of all levels together | testbench `test=latency`; `make netlist-latency` on the netlists with spares in clean-05 |
| throughput with one store per line | at least 1,676 stores per 1,000 cycles (a goal of the grade) | 1,692 | testbench `test=new_line` |
| L2 requests with one request credit per lane | oldest epoch first; the oldest epoch's release at most 80 cycles later than with ample credits | oldest first in every round; 75 cycles later | testbench `test=l2_order`; sign-off goal at the top |
| coverage of lines and branches, all runs | at least 90% at every level | slice 100% and 100%, tracker 100% and 100%, top 99.4% and 98.4% | sign-off `coverage` check, clean-05 |
| mutants caught, all modules and control logic | at least 85% and 70% | slice 30 of 30 and 18 of 20, tracker 29 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | sign-off `mutants` check at each level, clean-05 |
| slice size | about 23,000 cells | 23,108 synthesized, 27,995 routed (taps included, fill left out) | synthesis; `flow/cell_count.py` on slice-13 |
| tracker size | about 20,000 cells | 20,187 synthesized, 23,926 routed (taps included) | synthesis; `flow/cell_count.py` on tracker-10 |
| top's own size | about 7,100 cells (first estimate 11,000, see the specification) | 7,020 synthesized, 20,589 routed (taps included; 506 hold buffers) | synthesis; `flow/cell_count.py` on top-22 |
| whole design as placed | about 123,000 cells and 20 SRAMs | 156,495 cells without fill (118,918 from synthesis, 12,943 taps, 13,720 repair, 3,320 hold, 5,024 port buffers, 2,282 clock) and 20 SRAMs | `flow/cell_count.py` on slice-13, tracker-10, top-22 |
| slice setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +50.2 ps at SS, hold +6.8 ps at FF | sign-off of the slice with spares in clean-05: SIGNOFF PASS |
| tracker setup and hold, both modes, SS/TT/FF, 5% OCV | met | setup +35.8 ps at SS, hold +5.4 ps at FF | sign-off of the tracker with spares in clean-05: SIGNOFF PASS |
| top setup and hold on the partition views, both modes, SS/TT/FF | met | setup +75.7 ps at SS, hold +7.3 ps | sign-off of the top with spares in clean-05: SIGNOFF PASS, with its frozen check |
| setup and hold flat, both modes, SS and FF | met | setup +35.8 ps at SS, hold +6.8 ps at FF; every partition port met (least +85.5 ps, the tracker's `l2_req_line[22]`); partition port registers within 5.9 ps of the top's at SS and 8.9 ps at FF | `make flat-timing` in clean-05 |
| the top's external delays kept (DR14) | 450, 500 and 650 ps on the core-clock ports, 5 ns on APB and scan | equal to 1.1's; the tracker's L2 outputs meet its 700 ps budget | `make grade-interface` and the sign-off runs in clean-05 |
| no stage on the release broadcast (DR16) | grants, revokes, close masks and the release mask through the same stages as in 1.1 | RTL of the broadcast unchanged; latency 7 and new-line 1,692 as in 1.1 | testbench `test=latency`, `test=new_line`; `make netlist-latency` |
| static IR drop (DR15) | 1% a partition, 2% at the top | slice 0.42%, tracker 0.24%, top 0.89% (1.94% estimated for 1.1's layouts at 900 MHz) | sign-off `ir` in clean-05; `runs/grade-01.rst` |
| power | none given | 76.2 mW with the sustained workload at 900 MHz (76.1 mW in 2.0, 142.4 mW in 1.1 at 800 MHz) | sign-off `power` of the top in clean-05 |
| DRC and LVS | clean | pass at every level (deck on sampled windows) | sign-off `drc`, `lvs`, clean-05 |
| SLVT share per level | at most 28% | slice 12.3%, tracker 15.4%, top 6.5% with the spares (9.1%, 6.5% and 5.5% without) | `make targets` in clean-05 |
| utilization | start 52% slices, 50% tracker | 57.4% and 64.1% routed with the spares (55.9% and 58.7% without) | `make targets` in clean-05 |
| channels between partitions | at most 12 um | 10.848 um | `make targets` in clean-05 |
| M6 left to the top | a third of the partitions' M6 tracks | slice 33.6%, tracker 33.5% | `make targets` in clean-05 |
| die outline, pins and pin files | those of 1.1 (176.64 x 353.28 um) | equal: sign-off's frozen check of the top against 2.0's routed top, equal to 1.1's in these, passes on ports, pins, pin order and outline; abstract pins and pin files equal to 1.1's | sign-off `frozen` of the top in clean-05; `make grade-interface` |
| scan chains | every chain shifts | 7 chains of 2,904, 96, 4,052 and 4 x 7,143 registers pass on the routed netlists with spares, as in 1.1 | `make scan` in clean-05 |
| no control output unknown after reset | met | passes on RTL and on the routed netlists with spares | `make fourstate` in clean-05 |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the design review
table with DR14 to DR16 of the grade, the two protocol models (`make model`, outside CI;
2.0 changes no protocol), the RTL of every level at full size, the self-checking testbench
with eleven runs, the constraints of both modes for the grade, synthesis and equivalence of
each level, floorplan, power grids, scan chains, clock trees, routing and post-route ECO of
every level at 1.111 ns, the partition views, the hand-off views and the list of hand-off
files that differ from 1.1's, the integration notes (`doc/integration.rst`); releases 1.0,
1.1 and 2.0 as they were released. For 2.1: the spare stage of every level, the spare check
with its bad layouts and small cases, the frozen checks against 2.0, the metal-only ECO
stage with its five bad change sets, the hand-off with spare lists and its list of files
that differ from 2.0's, the release build clean-05 and the two rehearsals on its layouts.

Open:

- The top's spare flops miss the 20 um reach in three stretches of its east strip, 24.75 um
  at worst (`signoff/pending`, `spares-top`): the strip is 1.62 um wide and holds 2.0's port
  buffers, and no row there has the 25 free sites of an `SDFHx1` while every 2.0 cell keeps
  its place: in the stretches' 538 rows the longest free run is 21 sites (`flow/free_sites.py`
  on clean-05). A plain
  `DFFHQNx1` (20 sites) would fit in 76 of them, but the mix names the design's scan flop
  cell, so none was placed. Every other kind, and every kind of the partitions, meets its
  reach.
- The spares take more area than the plan expected: 1.5 points of utilization in the slice
  and 5.4 in the tracker (plan: under one), because the logic under 80 ps, by the stage's own
  timing, covers most of the tracker, and the top's narrow channels and strips need 92
  clusters (plan: about 300 spares, now 1,008).
- The top's clock tree spreads its own registers over 31.1 ps at SS (27.0 ps at FF),
  against the tree builder's bound of 20 ps; sign-off's clock checks pass, and every
  level's port registers lie within 8.9 ps of the top's in flat timing (clean-05).
- Release 1.1's rows in `signoff/pending` (frozen at `sdu_slice` and `sdu_top` and the
  top's `levels` row, reasons `tool:`) stay true for 1.1, whose slice and top were 1.0's
  unchanged; they name 1.1's configurations, which this tree keeps for the grade's baseline.
  Tried again with sign-off 1.6d on 1.0's layouts laid out again from its commit: the check
  still stops on a start with the final layout's content and still refuses 1.0's database.
- Hold at FF is met by a few picoseconds at every level (+6.8 ps at the slice, +5.4 ps at
  the tracker, +7.3 ps at the top, flat +6.8 ps), on scan links or on inputs with a hold
  budget of 0 ps, since repair aims at the flow's 8 ps margin.
- The top's abstract differs from 1.1's in its obstructions, since the top was laid out
  again; its pins, its outline and its pin files are 1.1's. A chip that routed over the
  block below M8 would have to check its wires again; as in 1.1, sign-off judged the block
  with nothing of the chip over it.
- RTL restructuring of the slice's and the tracker's deep paths was tried and left out
  (`runs/grade-02.rst`): synthesis for 1.111 ns closed every level without it, and it cost
  9% more cells and two new mutant survivors at each partition.
- Mutant survivors as listed in the sign-off reports: slice 104 and 106 (equivalent, and
  an order that the specification leaves free), tracker 13 and 105 (order or timing left
  free), top 17 (equivalent), 92 (a bank's output reset clear, not observable in
  simulation) and 93 (a limit arriving early across the clock crossing), all as in 1.1.
- The bound on clock offset between levels (55.6 ps, 5% of the period) is the project's
  own, since the specification gives none.
- The locked cell limits of sign-off's size check (46,000, 40,000 and 22,000 cells) are twice
  the sizes that the requirements give for the slice, the tracker and the top (23,000, 20,000
  and 11,000; the top's planned size is now 7,100), so that check does not hold the levels to
  them; the table above compares the synthesized sizes with the specification's instead.

## Building and testing

The test command is

    make ci

It runs the sign-off command's source checks (`lock`, `design`, `bench`, `coverage` and
`mutants`) at each `_900` level, synthesis of every level for 1.111 ns with its equivalence
proof, the flow of `sdu_slice` through placement, an equivalence check of the placed slice
against its RTL, the sign-off command's early checks at every level, the floorplan check
(`flow/check_floorplan.py`), the constraint guards of the flow (`make guards-selftest`: the
slice's flow must stop before global placement on a constraint that names nothing and on one
that leaves endpoints unconstrained, both kept in `tests/cases/constraints`), the pin order
check on bad DEFs (`make pin-order-selftest`) the hand-off comparison on bad inputs
(`make handoff-diff-selftest`) and the spare check's small cases (`make spares-cases`). On a
clean clone of commit 703065b with an empty home folder, `.ci/run` took 12 minutes: 14
passed, 0 failed.

`make signoff` builds release 2.1 from a fresh checkout: `make grade-layout` lays out
release 1.0 from its commit (`make release-1.0`, on cores of its own, for the top's
interface check) beside the synthesis and layout of the slice and the tracker for 1.111 ns,
then the partitions' views and the top, which is release 2.0, and then seeds the spares into
the slice and the tracker side by side and into the top (`make spares-layout`). A whole
sign-off run of `sdu_slice_900`, `sdu_tracker_900` and `sdu_top_900` follows in turn, each
with its frozen check against 2.0's routed DEF, then the project's own checks on the layouts
with spares, the hand-off, and last the list of hand-off files that differ from 2.0's (`make
handoff-changes`, against the manifest `runs/handoff-2.0.sha256` of 2.0's hand-off). Any
failure fails the target, and every part still runs. With `SIGNOFF_FLAGS=--release` the
sign-off runs take the release bars, as in the release builds (`make signoff
SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`: clean-05 of 2.1 in 132 minutes on 15 cores).
Sign-off cannot record figures in a release run, so `runs/signoff.csv` is renewed by a run
of its own with `--record`. The rehearsals of the metal-only ECO stage run after it with
`make rehearsals`, on the same layouts. The tree's grade is `GRADE=_900`; synthesis writes
`build/synth_900`, the layout `build/layout_900`, the layouts with spares a flow variant
`spares` beside each level's routed one.

| target | check |
|---|---|
| `make fourstate` | four-state reset simulation of the RTL and the routed netlists |
| `make scan`, `make scan-broken` | scan shift through every chain of the routed netlists, and faulty chains that must fail |
| `make netlist-latency`, `make netlist-latency-broken` | the release latency case on the routed netlists of all levels together, and a slowed copy that must fail |
| `make targets`, `make targets-selftest` | SLVT share, utilization, channels, pin sides and layer use on the routed layouts, and bad inputs that must fail |
| `make flat-timing`, `make flat-selftest` | flat timing across the hierarchy in both modes at SS and FF, the partition port table, clock insertion across levels, and bad inputs that must fail |
| `make guards-selftest`, `make pin-order-selftest` | the flow's stops on bad constraints, and the pin order check on bad DEFs |
| `make grade-interface`, `make grade-interface-selftest` | the top's abstract pins (`flow/compare_abstract.py --pins-only`), pin orders and external delays equal to 1.1's, and three bad copies that must fail |
| `make handoff-diff-selftest` | `flow/handoff_diff.py` on its cases against a folder and a manifest, a broken manifest, a truncated GDS and a missing folder |
| `make release-2.0-start`, `make release-2.0-start-selftest` | the tree's routed DEFs of 2.0, the start of 2.1's frozen checks, equal to clean-04's by `runs/release-2.0-routed.sha256`, and a changed DEF and an empty list that must fail |
| `make spares`, `make spares-selftest` | count, mix, ties, reach by kind and SLVT reach over logic under 80 ps of each level's spares, their share of utilization and SLVT, with a spare list; a slice without a cluster, a cluster without a kind and 16 small cases that must fail or pass as stated (part of `make targets`; `make spares-cases` runs the small cases alone, in CI) |
| `make eco-metal-selftest` | five bad change sets (absent, used, wrong kind, beyond reach, an open input) that must stop the metal-only ECO stage |

`make handoff` builds the hand-off of release 2.1 in `build/handoff`. Each level gets its
GDS, the LEF abstract, Liberty at SS, TT and FF, the final netlist, sign-off's parasitics at
SS, TT and FF, and the constraints of both modes written out on the routed layout, which for
a partition are its budgets. The top also gets its pin orders by edge in `pins/` (from
`flow/pin_order.py`), and each level its spare list. Run alone (run once for 2.1 in the clone of the release build clean-05, where it gave the hand-off of `make signoff` again, the SPEFs and flat summaries differing in dates, input paths and run times only), it takes sign-off's extraction only (`signoff run --only
parasitics`); `make signoff` takes the parasitics of its whole runs instead. The flat timing
reports of both modes at SS and FF with the partition port table go to `flat/`, beside a copy
of the budget document. The integration notes are in `doc/integration.rst`. Stages are
redone when the content of an input, a script or a stage's commands changes
(`flow/stamps.mk`), not when a date does.

The grade's baseline, release 1.1's layouts timed at 1.111 ns and sorted by path class, is
`make grade-baseline GRADE_BASE=FOLDER`, where FOLDER is the build folder of a build of 1.1
(`runs/grade-01.rst`). Other targets: `make bench` (the testbench runs), `make model` (the
protocol models), `make release-1.0`, `make handoff-2.0-manifest`, `make spares-layout`, `make
images-spares`, `make eco-metal ECO=NAME`, `make eco-edits ECO=NAME`, `make rehearsals`, and the targets of a
level's layout (`make synth`, `make route-slice`, `make route-tracker`, `make views`, `make
route-top`, `make views-top`, `make clock-report-top`, `make handoff-views`).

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
