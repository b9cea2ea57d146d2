clean-02: the release build of release 1.0
==========================================

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`` ran from a fresh clone of
commit 867186e with an empty build folder, on 15 cores with the layout pinned to four
threads. It synthesized the three levels, proved each netlist equal to its RTL, laid out
the slice, the tracker and the top to GDS with the post-route ECO of each, wrote the
partition views, ran a whole sign-off of each level with the release bars
(``signoff run signoff/NAME.toml --release``), then the project's own checks, and built
the hand-off from the three release runs last. Its exit status was 0.

Release runs
------------

The verdicts, with the items of the top's ``levels`` check, which reads the partitions'
release runs (each ``report.json`` records ``"release": true``):

.. code-block:: text

   SIGNOFF PASS sdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdu_tracker: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   pass levels sdu_slice | build/signoff/sdu_slice/report.json says PASS
   pass levels sdu_tracker | build/signoff/sdu_tracker/report.json says PASS
   SIGNOFF PASS sdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open and ``signoff/pending`` is empty. The ``record`` check compared every
recorded figure of each level with ``runs/signoff.csv`` and passed (17, 17 and 18 items).
Every figure in the three reports (89, 89 and 97) is the same as in the release runs on
clean-01's layouts, except the RTL simulation's run time. The layouts are therefore those
of slice-12, tracker-08 and top-20 once more, and every figure that the documents give for
those runs holds for release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdu_slice``
     - ``sdu_tracker``
     - ``sdu_top``
   * - setup, SS
     - +48.4 ps
     - +69.9 ps
     - +158.7 ps
   * - hold, FF
     - +7.3 ps
     - +5.4 ps
     - +8.6 ps
   * - static drop, VDD
     - 0.65%
     - 0.20%
     - 1.77%
   * - cell area (sign-off)
     - 4,666.4 um2
     - 3,317.0 um2
     - 2,385.9 um2
   * - synthesized cells
     - 22,468
     - 18,621
     - 7,081

Time
----

.. list-table::
   :header-rows: 1

   * - part
     - from
     - took
   * - synthesis and equivalence of the three levels
     - 07:01
     - 1 min
   * - layout of the slice, the tracker and the top, and the views
     - 07:02
     - 10 min
   * - release run of ``sdu_slice``
     - 07:12
     - 20 min
   * - release run of ``sdu_tracker``
     - 07:32
     - 14 min
   * - release run of ``sdu_top``
     - 07:46
     - 47 min
   * - own checks (flat timing: four sessions of about 5 minutes, two at a time) and the
       hand-off with its own flat timing
     - 08:33
     - 24 min

The whole build took 117 minutes (1:56:43), against 127 for clean-01, whose sign-off
runs had 12 cores and whose hand-off was built apart. Its largest process held 8.5 GB.

Own checks
----------

Every own check passed, and every bad input that must fail failed:

.. code-block:: text

   FOURSTATE PASS                       (RTL, and the routed netlists)
   SCAN PASS                            (7 chains: 2,904, 96, 3,997 and 4 x 7,143 registers)
   scan-broken: each of the three faults fails the chain, as it must
   netlist-latency final: exit 0 after 3 s, release latency 7 cycles against a limit of 8
   netlist-latency-broken: the run with two added stages fails, as it must
   targets: 0 failed; targets-selftest: 0 of 11 cases failed
   flat timing: PASS; flat-selftest: 0 of 13 cases failed
   pin-order-selftest: 8 passed, 0 failed
   PASS unmatched
   PASS unconstrained

Flat timing gave the figures of flat-02 to the last digit (setup +48.3 ps at SS, hold
+7.2 ps at FF in both modes, every partition port met, partition port registers within
12.8 ps of the top's at SS); only the sessions' run times differ.

Hand-off from a fresh checkout
------------------------------

``make handoff`` alone ran in a second fresh clone of commit 867186e with an empty build
folder, beside the release build, as a reader of the README would run it. It laid out the
three levels, took sign-off's extraction alone (``signoff run --only parasitics`` at each
level, 6, 6 and 3 minutes), wrote the constraints, the flat timing reports and the pin
orders, and took 40 minutes with exit status 0. Its flat timing gave the same slacks as
flat-02 (setup +48.3 ps at SS, hold +7.2 ps at FF, every partition port met). Its 68
files were compared with the release build's hand-off: the netlists, abstracts, timing
views, constraints, pin files, flat timing reports and port table are the same byte for
byte; the GDS and SPEF files differ only in the dates that each writes into its header,
and the flat timing summaries only in the input paths and run times that they name. The
same holds against the hand-off built in clean-01. A reader who runs ``make handoff`` in a
fresh clone therefore gets the release's hand-off.
