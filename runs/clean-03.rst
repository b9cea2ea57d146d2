clean-03: the release build of release 1.1
==========================================

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
e6fe1b2 with an empty build folder and an empty home folder, on 15 cores with the layout
pinned to four threads (15:11 to 17:48 UTC on 2026-12-21, 157 minutes). It laid out release 1.0 from commit
867186e in ``build/release-1.0`` (``make release-1.0``), synthesized the tracker from the
RTL with the patches of ``eco/`` applied and proved it equal to that RTL, took 1.0's slice as
it stands, laid the tracker out again inside its 1.0 outline, ran the post-route ECO on 1.0's
routed top with the new tracker's views, ran a whole sign-off of each level with the release
bars, then the project's own checks on the layouts of 1.1, built the hand-off from the three
release runs, and last built 1.0's hand-off in its own checkout and listed the files of 1.1's
that differ from it. Its exit status was 2 (``make signoff`` failed), and only because the slice's and the
top's release runs ended in SIGNOFF FAIL, as below; no own check and no part of the hand-off
failed.

The layouts are those of eco-01, file for file: the tracker's DEF, netlist, abstract and
timing views, the tracker's netlist from synthesis and the slice's and the top's DEFs have
the same SHA-256 as in the working checkout.

Release runs
------------

.. code-block:: text

   SIGNOFF FAIL sdu_slice (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdu_tracker: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sdu_top (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults

The tracker signs off with its frozen check against 1.0's routed tracker (ports, pins, pin
order and outline kept). The slice's and the top's runs fail only on their open rows of
``signoff/pending``, each with a reason that starts with ``tool:``: sign-off stops the frozen
check when the start has the same content as the final layout (``frozen.start is the final
layout itself``), and the slice's and the top's DEFs of 1.1 are 1.0's byte for byte. The
top's ``levels`` check reads the slice's verdict, which is FAIL on that row alone. With the
release bars an open row fails a run. Every other check of the three runs passed, the
``record`` check included (18, 18 and 19 items against ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdu_slice``
     - ``sdu_tracker``
     - ``sdu_top``
   * - setup, SS
     - +48.4 ps
     - +38.4 ps
     - +113.1 ps
   * - hold, FF
     - +7.3 ps
     - +6.0 ps
     - +8.6 ps
   * - static drop, VDD
     - 0.65%
     - 0.20%
     - 1.77%
   * - power, sustained workload
     - 33.75 mW
     - 3.12 mW
     - 142.43 mW (partitions included)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.4%, 98.4%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - mutant survivors
     - 104, 106 (as in 1.0)
     - 13, 105 (as in 1.0)
     - 17, 92, 93 (as in 1.0)
   * - low-credit release delay (goal at most 80)
     - 75 cycles
     - 75 cycles
     - 75 cycles

Own checks
----------

Every own check of ``make signoff`` passed on the layouts and sources of 1.1, each run with
the ECO's files (``make eco-check-NAME`` runs one alone):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``fourstate``
     - pass on the RTL and on the three routed netlists
   * - ``scan``, ``scan-broken``
     - 7 chains of 2,904, 96, 4,052 and 4 x 7,143 registers shift; the faulty chains fail
   * - ``netlist-latency``, ``netlist-latency-broken``
     - release latency 7 cycles on the routed netlists of all levels together (limit 8);
       the copy with two added stages gives 9 and fails, as it must
   * - ``targets``, ``targets-selftest``
     - SLVT 6.1%, 4.1%, 6.3%; utilization 56.1% and 57.9%; channels 10.848 um; M6 bands
       33.6% and 33.5%; bad inputs fail
   * - ``flat-timing``, ``flat-selftest``
     - both modes at SS and FF met: setup +38.4 ps at SS (inside the tracker, into a
       bank's oldest-epoch class), hold +6.0 ps at FF (a scan link inside the tracker);
       partition port registers within 16.7 ps of the top's (the tracker at SS); bad
       inputs fail
   * - ``pin-order-selftest``, ``guards-selftest``
     - pass
   * - ``eco-views``, ``eco-views-selftest``
     - the tracker's abstract has 1.0's 813 pins and its obstructions on M1 to M6; the
       slice's abstract, DEF, netlist and GDS and the top's abstract, pin orders, DEF and
       netlist equal 1.0's byte for byte; the four bad copies fail
   * - ``handoff-diff-selftest``
     - 10 of 10 cases as expected


Hand-off
--------

``make handoff`` built ``build/handoff`` from the three release runs' parasitics, with the
flat timing of both modes at SS and FF and the top's pin orders. ``make handoff-changes``
then built 1.0's hand-off in ``build/release-1.0`` (from 1.0's layouts, with sign-off's
extraction) and compared the two with ``flow/handoff_diff.py``: 20 files are the same byte for byte, 6 differ only
in the dates of their headers and 42 differ; none is new or gone (``build/handoff-changes.txt``).

The files that differ are the top's GDS (the new tracker inside it), the top's timing views
at SS, TT and FF (paths through the new tracker), every file of the tracker (new; its
constraints keep 1.0's delays, each against another reference register), the flat timing
reports, and ``budgets.rst``, whose budget table is unchanged and one sentence of whose text
names the release builds. The top's abstract, netlist, constraints of both modes and pin
files are the same byte for byte, and the SPEFs of the top and the slice differ in their
dates only. ``doc/integration.rst`` (Hand-off files that differ from release 1.0) gives the
list for the chip integrator.


The release runs cannot record their figures (sign-off refuses ``--record`` with the
release bars: ``CI and releases compare figures with the record; write it in a run of your
own``). ``runs/signoff.csv`` was therefore renewed before this build by runs of the figures'
checks with ``--record`` on eco-01's layouts, which are the same files, and the top's power
after it by a run of the power check with ``--record`` on this build's layouts (142.43 mW,
which counts the partitions from their release runs).
