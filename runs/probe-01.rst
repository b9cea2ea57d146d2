probe-01: replacements with every L1D set full, and the two-lane probe port (tracker-12, top-24)
================================================================================================

Once every L1D set is full, L2 rule 3 of the interface specification makes each new line
wait for a probe of the line whose way it takes. With one probe lane and one probe credit,
the unit answered a probe that it did not hold two cycles after it was at the pins and
returned the credit with the answer, and the L2 could send the next probe in the cycle
after that: one replacement every three cycles. The throughput runs of 2.1 never met this,
because their streams took four tags per set and so reused the 1,024 lines that the L1D
holds, and no run needed a way of a full set.

The testbench's ``test=full_l1d`` fills every set first and then sends lines that are all
new to their sets; the L2 model probes a line of the set when a request arrives and
acknowledges 12 cycles after the request, or after the probe's answer where that comes
later. On the RTL of 2.1, with the model set to that port (``+probe_port=single``), and on
the RTL of 3.0 (bench runs of the working checkout at 1.111 ns, 2,000 stores per window
counted once every set is full):

.. list-table:: Stores per 1,000 cycles with every L1D set full
   :header-rows: 1

   * - stores per line
     - 2.1, one lane and one credit
     - 3.0, model limited to one lane with four credits
     - 3.0, model limited to two lanes with one credit
     - 3.0
     - goal
   * - 8 (sustained workload)
     - 2,000
     - 2,000
     - 2,000
     - 2,000
     - at least 2,000
   * - 2
     - 669
     - 2,000
     - 1,334
     - 2,000
     - at least 2,000
   * - 1
     - 330
     - 1,000
     - 665
     - 1,688
     - at least 1,676

One lane cannot carry more than one replacement per cycle, and one store per line needs
about 1.7, so the port has two probe lanes; a three-cycle loop needs three credits a lane
for one probe per cycle, and each lane has four, one spare for an L2 that registers the
credit once more. With one store per line the figure stays bound by the 40 pending lines, as
it is with free ways (1,693 in ``test=new_line``).

The tracker now applies each lane's probes in order, one per cycle, from the lane's input
register or from a queue of three that holds probes arriving while an earlier one is held.
Each entry has a hold flag per lane, a revoke is counted once per entry, and each lane's
revoke and hold masks go to the slice of its line. Synthesis for 1.111 ns gave 26,508
cells in the tracker against 20,187 in 2.0, most of them in the second lane's match against
the 40 entries and in the second set of revoke and hold masks. The top's own logic is
unchanged; its L2 ports widen. Equivalence was proven at every level.

Layout
------

The tracker and the top were laid out again by ``make grade-layout`` in the working
checkout, in their outlines of 1.1; the slice is 2.1's (its routed DEF equals clean-04's,
``make release-2.0-start``). The tracker places the pins of the one-lane port where they
were, now bit 0 of each probe bus, and the second lane's 43 pins east of them; the top's
L2 pins stand above the tracker's. ``make grade-interface`` finds the top's 1,842 pins of
1.1 in their places (0 differ), 43 new pins, all of the second lane, the pin files the same
but for those pins, and the external delays of 1.1.

The tracker starts at 58.8% of its outline after synthesis (3,595 um2 of cells) against the
plan's 50%, ends at 70.4% after routing and at 77.5% with its spare cells, above the 70% of
the project's floorplan check. Global route left 2,128 congested edges (134 in 2.0), which
detailed routing cleared: 0 violations. The spare stage found 11,351 cells under 80 ps of
setup slack (5,590 in 2.1) and seeded 359 dense clusters, 2,872 spares; seven kinds of the
dense clusters reach only 5.32 to 8.53 um from the listed logic, against 5 um.

.. list-table:: Layouts of 3.0 with their spares (sign-off with --record, working checkout)
   :header-rows: 1

   * - figure
     - tracker-12
     - top-24
   * - setup, SS
     - +28.9 ps
     - +73.7 ps
   * - hold, FF
     - +6.0 ps
     - +8.4 ps
   * - flow's setup after routing
     - +16.2 ps
     - +42.7 ps
   * - flow's setup after the repair at global route
     - +8.3 ps
     - +50.5 ps
   * - congested global-route edges
     - 2,128
     - 15
   * - router violations
     - 0
     - 0
   * - cell area with spares
     - 4,722.8 um2
     - 2,492.3 um2 (own cells)
   * - power, sustained workload
     - 4.88 mW
     - 77.49 mW (76.19 in 2.1)
   * - verdict
     - SIGNOFF PASS, 26 passed
     - see below

The top's run with ``--record`` ran while the testbench's sweeps for the mutant survivors were
being written in the same checkout, and its ``bench``, ``coverage`` and ``gatesim`` checks
failed on the half-written runs ``test=limits`` and ``test=hazards``; every other check
passed but ``levels``, which read the slice's run from before ``runs/signoff.csv`` held the
full-L1D figures. Its recorded figures do not depend on the testbench but for the seven
bench figures, which the finished testbench gives unchanged. The release build clean-06
judged the top again with the finished testbench: SIGNOFF PASS, 30 passed, with the same
figures (``runs/clean-06.rst``). Flat timing on these layouts (``make
flat-timing``) passes: setup +28.9 ps at SS, on the tracker's path from an entry's line to
``hold_mask[47]``, and hold +6.0 ps at FF.

What failed or stays open: the project's utilization target of the tracker (77.5% against
70%) and the tracker's dense spare reach (up to 8.53 um against 5 um) in ``make targets``,
and the top's east-strip spare flops (24.96 um against 20 um, the pending row
``spares-top``).
