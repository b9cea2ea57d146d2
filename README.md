# Balsam-SDU

Balsam-SDU is the store drain unit of one core of a weakly ordered server CPU.
It takes two committed stores per cycle from the core, gains ownership of their
lines from the L2, merges the stores in line buffers and writes the lines into
the core's four L1D banks. Fences split the store stream into epochs, and a
store becomes visible only once every store of every earlier epoch is written
or held in an owned line. The unit is built in ASAP7 for 900 MHz as one top
level (`sdu_top`), four slice partitions placed from one master (`sdu_slice`)
and one tracker partition (`sdu_tracker`), with 20 SRAM macros.

<img src="doc/images/sdu_top_routed.png" width="200" alt="sdu_top routed, run top-24">

The picture shows the routed top of release 3.0 (run top-24): the tracker at the north with
the L2 pins above it, slices 0 to 3 below it, the top's logic in the west strip, the south
band and the channels, and the top's M7 wires over the partitions.

**Status: release 3.0, built by the release build clean-06 (`make signoff` with the release
bars from a fresh clone of commit aef133d): SIGNOFF PASS at `sdu_slice_900` (29 passed, with its frozen check against 2.0's routed slice), `sdu_tracker_900` (27 passed) and `sdu_top_900` (30 passed, full-L1D goals included). Own checks: every one passes but `make targets`, on three listed misses: the tracker's utilization, its dense spare reach and the top's east-strip spare flops (open, below).**

Release 3.0 gives the L2 probe port two lanes with four credits each, so that the unit keeps
its throughput once every L1D set is full, when L2 rule 3 of the interface specification
makes each new line wait for a probe of the line whose way it takes. With 2.1's one lane and
one credit, one replacement came through every three cycles: 330 stores per 1,000 cycles
with one store per line and 669 with two (`runs/probe-01.rst`). The ports `l2_prb_valid`,
`l2_prb_line`, `l2_prb_credit` and `l2_prs_valid` widen to two lanes; every pin of 1.1
keeps its place as bit 0 of its bus, and the second lane's 43 pins are new on the north
edge. The L2 agent must change with it, lane 0 included, since each lane now starts with
four credits. The tracker and the top are laid out anew in their outlines of 1.1, with
spare cells as in 2.1; the slice is 2.1's. Scan chain 2, through the tracker, now holds
4,391 registers and delivers its pattern inverted. `doc/integration.rst` tells the chip
integrator what changes from 2.1 to 3.0, and the interface specification gives the new
probe rules.

The function checks of every `_900` level now simulate `clk` at the grade's 1.111 ns (the
design files, the testbench and `make bench`); they had run at 1.25 ns, clk:pclk 8:1.

Releases are named by their commits, since a clone of this repository holds no tags:

| release | grade | commit | release build | check out with |
|---|---|---|---|---|
| 3.0 | 900 MHz, two probe lanes | aef133dc052c940cfa60d9896fc737c8a8a5a879 | clean-06 | `git checkout aef133d` |
| 2.1 | 900 MHz, with spares | 2a3638dae7377ed1847e8ab774a45869883f3bb9 | clean-05 | `git checkout 2a3638d` |
| 2.0 | 900 MHz | 5f5ccb5abf510321136001c4a369bf363f168465 | clean-04 | `git checkout 5f5ccb5` |
| 1.1 | 800 MHz | e6fe1b274be4761f6cb0b07795df88ad366a7294 | clean-03 | `git checkout e6fe1b2` |
| 1.0 | 800 MHz | 867186e599598828d0ac3ebcaf434a2e4a9f3b18 | clean-02 | `git checkout 867186e` |

Each release builds from a fresh checkout of its commit with an empty build folder by
`make signoff` (with `SIGNOFF_FLAGS=--release` for the release bars), and its hand-off by
`make handoff`. In this tree they build 3.0: `make release-1.0` lays 1.0 out from its commit
into `build/release-1.0`, whose routed top, equal to 1.1's byte for byte, stands for 1.1's
abstract and pin orders in the grade's interface check; the slice is laid out as in 2.0
(its routed DEF equal to clean-04's, `runs/release-2.0-routed.sha256`) and the tracker and
the top anew, and spares are seeded into every level. The two rehearsal change sets of the
metal-only ECO stage in `eco/` were made on 2.1's layouts and testbench; `make rehearsals`
runs them in a checkout of 2.1's commit 2a3638d and stops in this tree. The commits after aef133d change documents, run records and pictures only.

Figures that rest on the SRAM's typical-only timing view are estimates. The sign-off deck
judges a sample of the layout's windows, and the top's static drop is taken with the supply
at its M9 pins.

## Targets and results

Layout, sign-off and own-check figures come from the release build clean-06 (`runs/clean-06.rst`),
whose layouts are slice-14 (2.1's slice), tracker-12 and top-24 (`runs/probe-01.rst`).
Testbench figures are the sign-off runs' at 1.111 ns.

| target | specification | measured | run |
|---|---|---|---|
| clock | `clk` at 1.111 ns in `func` (900 MHz), `pclk` at 10 ns, every clock 10 ns in `shift` | as specified; the function checks simulate the same periods | sign-off limits and design files of the `_900` levels |
| commit throughput, sustained workload | at least 2,000 stores per 1,000 cycles | 2,000 with free ways, 2,000 with every L1D set full | testbench `test=workload`, `test=full_l1d` |
| throughput with two stores per line, every L1D set full | at least 2,000 stores per 1,000 cycles | 2,000 (669 in 2.1) | testbench `test=full_l1d` |
| throughput with one store per line | at least 1,676 stores per 1,000 cycles (a goal of the grade) | 1,693 with free ways, 1,688 with every L1D set full (330 in 2.1) | testbench `test=new_line`, `test=full_l1d` |
| release latency, directed case | at most 8 cycles | 7 on RTL, 7 on the routed netlists of all levels together | testbench `test=latency`; `make netlist-latency` in clean-06 |
| L2 requests with one request credit per lane | oldest epoch first; the oldest epoch's release at most 80 cycles later than with ample credits | oldest first in every round; 75 cycles later | testbench `test=l2_order`; sign-off goal at the top |
| coverage of lines and branches, all runs | at least 90% at every level | slice 100% and 100%, tracker 100% and 100%, top 99.9% and 98.8% | sign-off `coverage` check, clean-06 |
| mutants caught, all modules and control logic | at least 85% and 70% | slice 30 of 30 and 18 of 20, tracker 30 of 30 and 20 of 20, top 29 of 30 (the one left proved equivalent) and 20 of 20 | sign-off `mutants` check at each level, clean-06 |
| slice size | about 23,000 cells | 23,103 synthesized, 27,995 routed (taps included, fill left out) | synthesis; `flow/cell_count.py` on slice-14's routed DEF before spares |
| tracker size | about 20,000 cells | 26,508 synthesized, 31,266 routed (taps included); the second probe lane's match and masks take the 6,300 above 2.0's 20,187 | synthesis; `flow/cell_count.py` on tracker-12 before spares |
| top's own size | about 7,100 cells (first estimate 11,000, see the specification) | 7,019 synthesized, 20,875 routed (taps included) | synthesis; `flow/cell_count.py` on top-24 before spares |
| whole design as placed | about 123,000 cells and 20 SRAMs | 164,121 cells without fill or spares (125,206 from synthesis, 12,943 taps, 14,809 repair, 3,485 hold, 5,107 port buffers, 2,283 clock) and 20 SRAMs | `flow/cell_count.py` on slice-14, tracker-12, top-24 |
| slice setup and hold, both modes, SS/TT/FF, 5% OCV | met | SIGNOFF PASS; setup +50.2 ps at SS, hold +6.8 ps at FF | sign-off of the slice with spares in clean-06 |
| tracker setup and hold, both modes, SS/TT/FF, 5% OCV | met | SIGNOFF PASS; setup +28.9 ps at SS, hold +6.0 ps at FF | sign-off of the tracker with spares in clean-06 |
| top setup and hold on the partition views, both modes, SS/TT/FF | met | SIGNOFF PASS; setup +73.7 ps at SS, hold +8.4 ps | sign-off of the top with spares in clean-06 |
| setup and hold flat, both modes, SS and FF | met | setup +28.9 ps at SS (an entry's line to the tracker's `hold_mask[47]`), hold +6.0 ps at FF | `make flat-timing` in clean-06 |
| the top's external delays and pins kept (DR14) | 450, 500 and 650 ps on the core-clock ports, 5 ns on APB and scan; 1.1's pins in place | external delays equal to 1.1's; 1.1's 1,842 abstract pins in place, 43 new of the second probe lane | `make grade-interface` in clean-06 |
| static IR drop (DR15) | 1% a partition, 2% at the top | slice 0.42%, tracker 0.48%, top 0.89% | sign-off `ir` in clean-06 |
| power | none given | 77.5 mW with the sustained workload at 900 MHz (76.2 mW in 2.1) | sign-off `power` of the top in clean-06 |
| DRC and LVS | clean | pass at every level (deck on sampled windows) | sign-off `drc`, `lvs`, clean-06 |
| SLVT share per level | at most 28% | slice 12.3%, tracker 16.0%, top 7.4% with the spares (9.1%, 7.1% and 7.1% without) | `make targets` in clean-06 |
| utilization | start 52% slices, 50% tracker | slice 55.9% and 57.4% without and with spares; tracker 70.4% and 77.5%, above the floorplan check's 70% (open) | `make targets` in clean-06 |
| channels between partitions | at most 12 um | 10.848 um | `make targets` in clean-06 |
| M6 left to the top | a third of the partitions' M6 tracks | slice 33.6%, tracker 33.5% | `make targets` in clean-06 |
| scan chains | every chain shifts | 7 chains of 2,904, 96, 4,391 and 4 x 7,143 registers pass on the routed netlists with spares | `make scan` in clean-06 |
| no control output unknown after reset | met | passes on RTL and on the routed netlists with spares | `make fourstate` in clean-06 |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the design review
table, the two protocol models with the two-lane probe port (`make model`, outside CI), the
RTL of every level at full size, the self-checking testbench with twelve runs, the
constraints of both modes for the grade, synthesis and equivalence of each level, floorplan,
power grids, scan chains, clock trees, routing and post-route ECO of every level at
1.111 ns, the spare stage of every level, the partition views, the hand-off views, the
integration notes (`doc/integration.rst`); releases 1.0, 1.1, 2.0 and 2.1 as they were
released. For 3.0: the two-lane probe port in RTL, models and testbench, the full-L1D runs
and their three goals, the function checks at 1.111 ns, the tracker and top laid out anew
with every pin of 1.1 in place, and the release build clean-06.

Open:

- The tracker fills 77.5% of its outline with its spares and 70.4% without, above the 70%
  of the project's floorplan check (`signoff/pending`, `utilization-tracker`): the two
  probe lanes took it from 20,187 to 26,508 cells, and its outline stays 1.1's, fixed with
  the top's floorplan for a start of 50%. It routes with 0 violations and signs off; a
  larger tracker needs a new top floorplan.
- Seven kinds of the tracker's dense SLVT spare clusters reach the logic under 80 ps within
  5.32 to 8.53 um, against 5 um (`spares-tracker`), most of the misses beside the probe
  lanes' input registers along the north edge, where no free site is left.
- The top's spare flops miss the 20 um reach in its east strip, 24.96 um at worst
  (`spares-top`): the spare stage seeded no flop in the strip's few rows with 25 free
  sites. A plain `DFFHQNx1` would fit in more of them, but the mix names the design's scan
  flop cell.
- Hold at FF is met by a few picoseconds at every level (+6.8 ps at the slice, +6.0 ps at the tracker, +8.4 ps at the top, flat +6.0 ps), on scan links or on
  inputs with a hold budget of 0 ps, since repair aims at the flow's 8 ps margin.
- The tracker's setup margin fell from +35.8 ps to +28.9 ps at SS, on the paths from
  the entries' lines through the second lane's match to the hold and revoke masks.
- Release 1.1's rows in `signoff/pending` (frozen at `sdu_slice` and `sdu_top` and the
  top's `levels` row, reasons `tool:`) stay true for 1.1, whose slice and top were 1.0's
  unchanged; they name 1.1's configurations, which this tree keeps for the grade's baseline.
- The top's abstract differs from 1.1's in its obstructions, since the top was laid out
  again; a chip that routed over the block below M8 would have to check its wires again.
- Mutant survivors as listed in the sign-off reports of clean-06: slice 104 and 106 (equivalent, and an order that the specification leaves free), top 17 (proved equivalent); none in the tracker. The top's
  mutant 17 of the earlier runs (the epoch limit's lower clamp compared with 3 instead of 2)
  is equivalent, which an equivalence run on the APB slave showed.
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
clean clone of commit 47eb3d2 with an empty home folder, `.ci/run` took 9 minutes: 14
passed, 0 failed.

`make signoff` builds release 3.0 from a fresh checkout: `make grade-layout` lays out
release 1.0 from its commit (`make release-1.0`, on cores of its own, for the top's
interface check) beside the synthesis and layout of the slice and the tracker for 1.111 ns,
then the partitions' views and the top, and then seeds the spares into the slice and the
tracker side by side and into the top (`make spares-layout`). A whole sign-off run of
`sdu_slice_900`, `sdu_tracker_900` and `sdu_top_900` follows in turn, the slice with its
frozen check against 2.0's routed DEF, then the project's own checks on the layouts with
spares, the hand-off, and last the list of hand-off files that differ from 2.0's (`make
handoff-changes`, against the manifest `runs/handoff-2.0.sha256` of 2.0's hand-off). Any
failure fails the target, and every part still runs. With `SIGNOFF_FLAGS=--release` the
sign-off runs take the release bars, as in the release builds (`make signoff
SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`: clean-06 of 3.0 in 71 minutes on 15 cores).
Sign-off cannot record figures in a release run, so `runs/signoff.csv` is renewed by a run
of its own with `--record`. The tree's grade is `GRADE=_900`; synthesis writes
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
| `make grade-interface`, `make grade-interface-selftest` | the top's abstract pins (`flow/compare_abstract.py --pins-only`) and pin orders (`flow/compare_pin_orders.py`) equal to 1.1's, with the one-lane probe pins as bit 0 of their buses and the second lane's pins allowed by name, and its external delays equal to 1.1's; four bad copies of the grade's own files (a pin moved, a new pin of another name, two pins swapped, a delay changed) that must fail |
| `make handoff-diff-selftest` | `flow/handoff_diff.py` on its cases against a folder and a manifest, a broken manifest, a truncated GDS and a missing folder |
| `make release-2.0-start`, `make release-2.0-start-selftest` | the tree's routed DEF of the slice, the start of its frozen check, equal to clean-04's by `runs/release-2.0-routed.sha256`, and a changed DEF and an empty list that must fail |
| `make spares`, `make spares-selftest` | count, mix, ties, reach by kind and SLVT reach over logic under 80 ps of each level's spares, their share of utilization and SLVT, with a spare list; a slice without a cluster, a cluster without a kind and 16 small cases that must fail or pass as stated (part of `make targets`; `make spares-cases` runs the small cases alone, in CI) |
| `make eco-metal-selftest` | five bad change sets (absent, used, wrong kind, beyond reach, an open input) that must stop the metal-only ECO stage |

`make handoff` builds the hand-off of release 3.0 in `build/handoff`. Each level gets its
GDS, the LEF abstract, Liberty at SS, TT and FF, the final netlist, sign-off's parasitics at
SS, TT and FF, and the constraints of both modes written out on the routed layout, which for
a partition are its budgets. The top also gets its pin orders by edge in `pins/` (from
`flow/pin_order.py`), and each level its spare list. Run alone (for 3.0 in the clone of the release build clean-06, in 12 minutes, where it gave the hand-off of `make signoff` again: 14 of its 71 files differ, the SPEFs in their dates and the flat summaries in input paths and run times only; `runs/clean-06.rst`), it takes sign-off's extraction only (`signoff run --only
parasitics`); `make signoff` takes the parasitics of its whole runs instead. The flat timing
reports of both modes at SS and FF with the partition port table go to `flat/`, beside a copy
of the budget document. The integration notes are in `doc/integration.rst`. Stages are
redone when the content of an input, a script or a stage's commands changes
(`flow/stamps.mk`), not when a date does.

The grade's baseline, release 1.1's layouts timed at 1.111 ns and sorted by path class, is
`make grade-baseline GRADE_BASE=FOLDER`, where FOLDER is the build folder of a build of 1.1
(`runs/grade-01.rst`). Other targets: `make bench` (the testbench runs), `make entry-reuse` (the spacing of a
pending-line entry's requests in `test=new_line`, traced), `make model` (the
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
