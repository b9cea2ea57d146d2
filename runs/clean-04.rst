clean-04: the release build of release 2.0
==========================================

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
5f5ccb5 with an empty build folder and an empty home folder, on 15 cores with each layout
pinned to four threads (from 20:47 UTC on 2026-12-21, to 22:49, 122 minutes). ``make grade-layout``
laid out release 1.0 from commit 867186e in ``build/release-1.0`` on cores of its own, beside
the synthesis of every level for 1.111 ns with its equivalence proofs and the layouts of the
slice and the tracker; then the partitions' views, the top and its views. A whole sign-off
run of each ``_900`` level followed with the release bars, then the project's own checks on
the grade's layouts, the hand-off from the three release runs, and the list of hand-off
files that differ from 1.1's. Its exit status was 0: every part passed.

The layouts are those of grade-02: sign-off's ``record`` check found every figure of
``runs/signoff.csv``, written on grade-02's layouts, again (18, 18 and 19 items), and the
slacks, power and drops below are those of grade-02 to the last digit.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS sdu_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sdu_tracker_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sdu_top_900: 31 passed; not applicable: antenna, rebuilt, faults

The top signs off with its frozen check against 1.0's routed top, which 1.1 kept byte for
byte (ports, pins, pin order and outline: 0 changes each), and with its ``levels`` check on
the two partition runs before it. The figures of the frozen check count the whole new top
against 1.0's: 1,598 cells added, 1,883 removed, 7,496 resized, 12,973 moved and 17,605
nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdu_slice_900``
     - ``sdu_tracker_900``
     - ``sdu_top_900``
   * - setup, SS
     - +51.0 ps
     - +36.7 ps
     - +78.4 ps (``l2_req_line[22]``)
   * - hold, FF
     - +6.8 ps
     - +5.5 ps
     - +7.3 ps
   * - static drop, worst rail
     - 0.42%
     - 0.23%
     - 0.89%
   * - power, sustained workload at 1.111 ns
     - 16.93 mW
     - 3.67 mW
     - 76.10 mW (partitions included)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.4%, 98.4%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - mutant survivors
     - 104, 106 (as in 1.1)
     - 13, 105 (as in 1.1)
     - 17, 92, 93 (as in 1.1)
   * - goals: throughput, latency, new-line, low-credit delay
     -
     -
     - 2,000, 7, 1,692, 75 cycles (bounds 2,000, 8, 1,676, 80)

Own checks
----------

Every own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``fourstate``
     - no control output unknown after reset, on RTL and on the routed netlists
   * - ``scan``, ``scan-broken``
     - chains of 2,904, 96, 4,052 and 4 x 7,143 registers shift at full length; each of the
       three faults fails its chain
   * - ``netlist-latency``, ``netlist-latency-broken``
     - release latency 7 cycles on the routed netlists of all levels (at most 8); the copy
       with two added stages fails
   * - ``targets``, ``targets-selftest``
     - SLVT 9.1%, 6.5% and 5.5%; utilization 55.9% and 58.7%; channels 10.848 um; M6 bands
       33.6% and 33.5%; every bad case fails
   * - ``flat-timing``, ``flat-selftest``
     - setup +36.7 ps at SS, hold +6.8 ps at FF, in both modes; every partition's port
       registers within 6.0 ps of the top's (bound 55.6 ps); every bad case fails
   * - ``pin-order-selftest``, ``guards-selftest``
     - every bad DEF fails; the slice's flow stops on both bad constraint files
   * - ``grade-interface``, ``grade-interface-selftest``
     - the top's abstract pins, its pin files and the external delays of its constraints
       equal 1.1's; the three bad copies fail and 1.1's own files pass
   * - ``handoff-diff-selftest``
     - 19 of 19 cases as expected

Flat timing, func and shift at SS and FF:

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
   func   SS           36.7         0.0       22.1         0.0
   func   FF          264.0         0.0        6.8         0.0
   shift  SS         4145.0         0.0       22.1         0.0
   shift  FF         4542.1         0.0        6.8         0.0

Hand-off
--------

``make handoff`` took the parasitics of the three release runs and wrote the hand-off to
``build/handoff``, and ``make handoff-changes`` compared its 68 files with the manifest of
1.1's hand-off (``runs/handoff-1.1.sha256``):

.. code-block:: text

   8 same 0 dates 60 differs 0 new 0 gone

The same files are the top's five pin files (``sdu_top/pins/``) and the three stage markers.
Every other file differs, as it must with every level laid out again: the GDS, netlists,
timing views and parasitics of each level; the abstracts (the top's with 1.1's pins and new
obstructions, see ``make grade-interface``); the constraints written out on the routed
layouts, whose functional ones carry the new period and whose reference registers are new;
the flat timing reports; and ``budgets.rst``, derived again at 1.111 ns. The integration
notes list the files and the reasons.
