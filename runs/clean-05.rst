clean-05: the release build of release 2.1
==========================================

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
2a3638d with an empty build folder and an empty home folder, on 15 cores with each layout
pinned to four threads (from 13:16 UTC on 2026-12-22, to 15:31, 135 minutes). ``make
grade-layout`` laid out release 1.0 from commit 867186e in ``build/release-1.0`` on cores of
its own, beside the synthesis of every level for 1.111 ns with its equivalence proofs and
the layouts of the slice and the tracker; then the partitions' views and the top, which is
release 2.0, and then the spare stage of the slice and the tracker side by side, their views
with spares, and the spare stage of the top. A whole sign-off run of each ``_900`` level
followed with the release bars, then the project's own checks on the layouts with spares,
the hand-off from the three release runs, and the list of hand-off files that differ from
2.0's. Its exit status was 2, from one failed part: ``make targets``, whose spare check
fails on the top's spare flops in the east strip (``spares-top`` in ``signoff/pending``).
Every other part passed.

The routed DEFs of 2.0 that the spare stage starts from equal clean-04's byte for byte
(``make release-2.0-start`` against ``runs/release-2.0-routed.sha256``), and the layouts
with spares are those of spares-01: sign-off's ``record`` check found every figure of
``runs/signoff.csv``, written on spares-01's layouts, again at each level.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS sdu_slice_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sdu_tracker_900: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sdu_top_900: 31 passed; not applicable: antenna, rebuilt, faults

The clone did not yet have the locked limits beside it when the slice's and the tracker's
runs started, so their ``lock`` checks compared nothing and stood as not applicable; it had
them from the top's run on, whose ``lock`` check passed. ``signoff run --only lock`` of each partition in the
same clone, with an output folder of its own, then passed (3 of 3 items each), as did
``signoff lock`` (0 of 16 locked files missing or changed). After the rehearsals, whole runs
of both partitions with the release bars in the same clone, each with an output folder of
its own and the limits beside the clone, passed with ``lock`` among their checks and the
same figures (17 and 16 minutes; the record check matched every figure)::

   SIGNOFF PASS sdu_slice_900: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sdu_tracker_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

Each level signs off with its frozen check against 2.0's routed DEF of the same level,
keeping logic, placement, ports, pins, pin order and outline with the ``spare_*`` cells and
the fill that they replace excepted: 0 changes in each, and no cell of 2.0 removed, resized
or moved. The top's ``levels`` check takes the two partition runs before it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdu_slice_900``
     - ``sdu_tracker_900``
     - ``sdu_top_900``
   * - setup, SS
     - +50.2 ps
     - +35.8 ps
     - +75.7 ps
   * - hold, FF
     - +6.8 ps
     - +5.4 ps
     - +7.3 ps
   * - static drop, worst rail
     - 0.42%
     - 0.24%
     - 0.89%
   * - power, sustained workload at 1.111 ns
     - 16.94 mW
     - 3.70 mW
     - 76.19 mW (partitions included)
   * - frozen against 2.0: cells added, removed, resized, moved
     - 1,185, 0, 0, 0
     - 2,466, 0, 0, 0
     - 1,100, 0, 0, 0
   * - nets routed again
     - 316
     - 997
     - 125
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.4%, 98.4%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - mutant survivors
     - 104, 106 (as in 2.0)
     - 13, 105 (as in 2.0)
     - 17, 92, 93 (as in 2.0)
   * - goals: throughput, latency, new-line, low-credit delay
     -
     -
     - 2,000, 7, 1,692, 75 cycles (bounds 2,000, 8, 1,676, 80)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``release-2.0-start``, ``release-2.0-start-selftest``
     - pass: the tree's routed DEFs of 2.0 equal clean-04's; the changed DEF and the empty
       list fail
   * - ``fourstate``
     - pass: no control output unknown after reset, on RTL and on the routed netlists with
       spares
   * - ``scan``, ``scan-broken``
     - pass: chains of 2,904, 96, 4,052 and 4 x 7,143 registers shift at full length, as in
       2.0; each of the three faults fails its chain
   * - ``netlist-latency``, ``netlist-latency-broken``
     - pass: release latency 7 cycles on the routed netlists with spares (at most 8); the copy
       with two added stages fails
   * - ``targets``
     - **fail**, on one item: the top's spare flops reach 24.75 um at (175.97, 269.87) in the
       east strip, against 20 um. Everything else passes: SLVT 12.3%, 15.4% and 6.5% with the
       spares; utilization 57.4% and 64.1%; channels 10.848 um; M6 bands 33.6% and 33.5%;
       spares of the slice and the tracker at count, mix and reach
   * - ``targets-selftest``, ``spares-selftest``
     - pass: 11 of 11 target cases as expected; the slice without cluster r000 and without
       the ``nor2`` of cluster d060 fail, and 0 of 19 spare checks went otherwise
   * - ``eco-metal-selftest``
     - pass: each of the five bad change sets stops the stage with its message
   * - ``flat-timing``, ``flat-selftest``
     - pass: setup +35.8 ps at SS, hold +6.8 ps at FF, in both modes; every partition's port
       registers within 8.9 ps of the top's (bound 55.6 ps); every bad case fails
   * - ``pin-order-selftest``, ``guards-selftest``
     - pass
   * - ``grade-interface``, ``grade-interface-selftest``
     - pass: the top's abstract pins, its pin files and the external delays of its
       constraints equal 1.1's; the three bad copies fail and 1.1's own files pass
   * - ``handoff-diff-selftest``
     - pass: 19 of 19 cases as expected

Spares, by the spare check (``make spares``, inside ``make targets``):

.. code-block:: text

   level     spares  clusters (regular, dense)  reach of every kind   dense reach  utilization
   slice      1,060   15, 110                    19.05 um             4.48 um      55.91% -> 57.41%
   tracker    2,192    0, 274                    15.86 um             4.78 um      58.67% -> 64.09%
   top        1,008   68,  24                    19.37 um, dff 24.75  4.18 um      82.19% -> 82.40%

Flat timing, func and shift at SS and FF:

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
   func   SS           35.8         0.0       22.1         0.0
   func   FF          263.0         0.0        6.8         0.0
   shift  SS         4144.7         0.0       22.1         0.0
   shift  FF         4542.4         0.0        6.8         0.0

Hand-off
--------

``make handoff`` took the parasitics of the three release runs and wrote the hand-off to
``build/handoff`` with each level's spare list, and ``make handoff-changes`` compared it with
the manifest of 2.0's hand-off (``runs/handoff-2.0.sha256``):

.. code-block:: text

   8 same 0 dates 60 differs 3 new 0 gone

The same files are the top's five pin files and the three stage markers, the new ones the
three spare lists, and the rest differ as the integration notes say.

``make handoff`` alone then ran in the same clone with the first hand-off moved aside (from
17:46 UTC to 18:04, exit status 0). Alone it takes sign-off's extraction of each level in
a folder of its own (``signoff run --only parasitics``) and runs flat timing on those, and
``flow/handoff_diff.py`` compared the two hand-offs: 57 files the same, the nine SPEF files
differing in their dates only, and the five flat-timing summaries in the paths of their
inputs and their run times only (the same slacks: +35.8 ps setup at SS, +6.8 ps hold at FF).
Against 2.0's manifest it gave the same ``8 same 0 dates 60 differs 3 new 0 gone``.

Rehearsals
----------

``make rehearsals REHEARSAL_CORES=11 REHEARSAL_FLAGS=--record`` then ran both rehearsals of
the ECO stage on this build's layouts in the same clone (from 15:31 UTC to 17:07, 96
minutes, exit status 0): ``SIGNOFF PASS eco_slice_stream`` and ``SIGNOFF PASS
eco_top_ready`` with the base layers kept, each with its scan check and flat timing
(``runs/rehearsal-01.rst``, ``runs/rehearsal-02.rst``). Their runs with ``--record`` left
``runs/signoff.csv`` unchanged.

The top's spare flops in the east strip
---------------------------------------

``flow/free_sites.py`` measured the longest run of free sites (fill and decap counted free)
in each row of the east strip of clean-05's top with spares, in the three stretches where
the spare check finds the flops out of reach::

    python3 flow/free_sites.py --def build/layout_900/sdu_top/spared.def \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        --x-min 170 --range 18.6:66.7 --range 94.2:142.3 --range 245.4:293.8 --width 20 --width 25

    y 18.6 to 66.7 um: 179 rows, longest free run 21 sites; rows 25 with 20 or more, 0 with 25 or more
    y 94.2 to 142.3 um: 179 rows, longest free run 21 sites; rows 29 with 20 or more, 0 with 25 or more
    y 245.4 to 293.8 um: 180 rows, longest free run 21 sites; rows 22 with 20 or more, 0 with 25 or more

An ``SDFHx1`` takes 25 sites, so no spare of the mix's flop fits there while 2.0's cells keep
their places. A plain ``DFFHQNx1`` takes 20 and would fit in 76 of the rows; the mix names the
design's scan flop cell, so the miss stays open (``spares-top`` in ``signoff/pending``).
