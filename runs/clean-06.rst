clean-06: the release build of release 3.0
==========================================

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
aef133dc052c940cfa60d9896fc737c8a8a5a879 with an empty build folder and an empty home
folder, the locked limits beside the clone, on 15 cores with each layout pinned to four
threads (from 02:40 UTC on 2026-12-23 to 03:51, 71 minutes). ``make grade-layout`` laid out
release 1.0 from its commit beside the synthesis of every level for 1.111 ns with its
equivalence proofs and the layouts of the slice and the tracker, then the partitions' views
and the top, and the spare stage of every level. A whole sign-off run of each ``_900`` level
followed with the release bars, then the project's own checks, the hand-off from the three
release runs and the list of hand-off files that differ from 2.0's. Its exit status was 2,
from one failed part: ``make targets``, on the three misses listed in ``signoff/pending``
(``utilization-tracker``, ``spares-tracker`` and ``spares-top``). Every other part passed.

The routed DEFs and the DEFs with spares of all three levels equal those of the working
checkout's layouts slice-14, tracker-12 and top-24 byte for byte (``sha256sum``), and the
slice's routed DEF equals clean-04's (``make release-2.0-start``). Sign-off's ``record``
check found every figure of ``runs/signoff.csv``, written by the ``--record`` runs of
probe-01, again at each level.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS sdu_slice_900: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sdu_tracker_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sdu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice signs off with its frozen check against 2.0's routed slice; the tracker and the top
are laid out anew and have none. The top's ``goals`` check holds the three full-L1D goals
with the others, and its ``levels`` check takes the two partition runs before it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdu_slice_900``
     - ``sdu_tracker_900``
     - ``sdu_top_900``
   * - setup, SS
     - +50.2 ps
     - +28.9 ps
     - +73.7 ps
   * - hold, FF
     - +6.8 ps
     - +6.0 ps
     - +8.4 ps
   * - static drop, worst rail
     - 0.42%
     - 0.48%
     - 0.89%
   * - power, sustained workload at 1.111 ns
     - 16.94 mW
     - 4.88 mW
     - 77.49 mW (partitions included)
   * - synthesized cells
     - 23,103
     - 26,508
     - 7,019
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.9%, 98.8%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 29 of 30 (the other proved equivalent), 20 of 20
   * - full-L1D stores per 1,000 cycles, 8, 2 and 1 stores per line
     - 2,000, 2,000, 1,688
     - 2,000, 2,000, 1,688
     - 2,000, 2,000, 1,688

Mutant survivors: slice 104 and 106, as in 2.1; top 17, equivalent (a write of 2 stores 2
whichever bound the clamp compares with); none in the tracker.

Own checks
----------

.. code-block:: text

   scan        chains of 2,904 and 96 registers true, 4,391 (the tracker), 4 x 7,143 inverted: PASS
   fourstate   RTL and routed netlists with spares: FOURSTATE PASS
   latency     7 cycles on the routed netlists of all levels together; the slowed copy fails
   flat timing func SS setup +28.9 ps, func FF hold +6.0 ps, shift SS +4,172.1 / +16.8 ps: PASS
   interface   1.1's abstract pins in place (0 differ), 43 new as allowed; pin files the same
               but for the new pins; external delays of 1.1; all four bad copies fail
   targets     FAIL: tracker utilization 77.5% (at most 70%); the tracker's dense spare reach
               5.32 to 8.53 um for seven kinds (at most 5 um); the top's spare flops 24.96 um
               at (175.97, 42.79) (at most 20 um)

The self-tests of the targets, spare, ECO, flat, pin-order, guard, interface and hand-off
checks passed. The hand-off against 2.0's manifest: 6 files the same, 62 differ and 3 are
new (the spare lists), in ``build/handoff-changes.txt``.

The hand-off alone
------------------

Afterwards, ``make handoff`` was run alone in the same clone, on the same layouts, with the
hand-off of ``make signoff`` copied aside first (05:05 to 05:17, 12 minutes, exit 0). It
takes sign-off's extraction of each level (``signoff run --only parasitics``, SIGNOFF
PARTIAL with 1 passed at each level, as that run gives) and the flat timing on it. Of the
71 files of the two hand-offs, 57 are equal byte for byte. The other 14 are the nine SPEFs,
whose headers differ in their dates only, and the flat timing's five summaries, which
differ in the paths of their inputs and the run times of the sessions only: the slacks are
the same (func SS +28.9 ps, func FF hold +6.0 ps, shift SS +4,172.1 / +16.8 ps).

Not run here: the rehearsals of the metal-only ECO stage, whose change sets belong to 2.1.
