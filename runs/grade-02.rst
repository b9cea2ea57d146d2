grade-02: release 2.0 laid out at 1.111 ns (slice-13, tracker-10, top-22)
========================================================================

The first step of the plan in grade-01 was taken alone: every level synthesized for
1.111 ns (``make synth GRADE=_900``, constraints ``constraints/LEVEL_900_func.sdc``) and
laid out by the scripts of 1.1 in the outlines, pins, power grids and M6 bands of 1.1, in
the working checkout, with the layout pinned to four threads (``make route-slice
route-tracker views route-top views-top GRADE=_900``). The only RTL change of the grade is
the SRAM port clock gating of DR15: each port's clock passes an ``sdu_clock_gate`` on its
enable inside ``sdu_sram_64x64``. The slice's clock-tree scripts leave those gated clock
pins on their gates, which are sinks of the slice's register tree.

Synthesis for the new clock closes every class of grade-01 without a change of the RTL.
Synthesis maps the deep paths to faster cells where 1.25 ns had let it stop, and the
flow's repair does the rest:

.. list-table:: Synthesis, cells and threshold shares
   :header-rows: 1

   * - level
     - 1.25 ns (1.0 and 1.1)
     - 1.111 ns
     - LVT and SLVT at 1.111 ns
   * - slice
     - 22,473
     - 23,108 (ten clock gates of the SRAM ports among them)
     - 7.8% and 7.8%
   * - tracker
     - 20,689 (1.1)
     - 20,187
     - 8.0% and 10.5%
   * - top, own cells
     - 7,086
     - 7,020
     - 1.7% and 0.6%

Every level keeps its planned size. The tracker's 20,187 cells are 500 fewer than 1.1's
at 1.25 ns, because synthesis chose other structures for the tighter clock.

Layout
------

.. list-table::
   :header-rows: 1

   * - run
     - placed setup, ps
     - global route setup, ps
     - flow's final setup, ps
     - sign-off setup at SS, ps
     - sign-off hold, ps
     - router DRC
   * - slice-13
     - +83.5
     - +59.9 (+25.6 after repair)
     - +38.4
     - +51.0
     - +6.8 (FF)
     - 0
   * - tracker-10
     - +71.6
     - +13.4 (+18.5 after repair)
     - +21.8
     - +36.7
     - +5.5 (FF)
     - 0
   * - top-22
     - +70.7
     - +44.8 (+44.2 after repair)
     - +41.6
     - +78.4
     - +7.3
     - 0

Sign-off's slacks come from runs of its timing checks on these layouts (``--only
slack,electrical,clocks``, and ``frozen`` at the top), and the whole runs that followed
gave the same figures. The worst setup paths at sign-off:

.. code-block:: text

   sdu_slice_900    setup/func/SS   +0.0510 ns  u_table.g_entry[2].epoch[0] to u_input.count[3]
                    hold/func/FF    +0.0068 ns  u_table.g_entry[18].link[4] to u_table.g_entry[28].link[1]/SI
   sdu_tracker_900  setup/func/SS   +0.0367 ns  g_bank[3].u_bank.g_entry[9].entry_line_q[0] to u_allocate.free_q[2]
                    output_setup    +0.0696 ns  u_epochs.retired[2] to retired[2]
                    hold/func/FF    +0.0055 ns  scan_in to g_bank[2].u_bank.g_entry[9].entry_epoch_q[1]/SI
   sdu_top_900      setup           +0.0784 ns
                    hold            +0.0073 ns
   sdu_top_900      frozen          4 of 4 items passed (ports, pins, pin_order, outline against 1.0's top)

The tracker's L2 request outputs meet the 700 ps budget inside the tracker, so the top's
failing L2 outputs of grade-01 (DR14) are gone: the tracker's least output slack is
+69.6 ps, on ``retired``. The SRAM read address of the slice, -90.7 ps in grade-01, is no
longer among the worst paths.

The own checks of the layout (``make targets GRADE=_900``) pass at every level:

.. code-block:: text

   sdu_slice:   SLVT 9.1% of cells (at most 28%), utilization 55.9% (at most 70%),
                10 M6 bands keep 340 of 1013 M6 tracks free (33.6%)
   sdu_tracker: SLVT 6.5%, utilization 58.7%, 6 M6 bands keep 198 of 591 tracks (33.5%)
   sdu_top:     SLVT 5.5%, channels 10.848 um (at most 12 um), pins on their edges,
                top wiring 246,494 um, 44% of it on M7

Power and IR
------------

The gated SRAM clocks bring the slice's power at the grade's period from 36.91 mW
(grade-01, ungated) to 16.93 mW, in the slice's whole sign-off run. The top's figures are
in the release build's record.

RTL restructuring that was tried and not taken
----------------------------------------------

Before these layouts were judged, the second step of the plan was tried on each partition
in a checkout of its own, to be taken only if the first step left a miss. Both kept every
port cycle for cycle (all eleven testbench runs gave the same figures: 2,000, 1,692, 7 and
75), kept both loops in one cycle and added no stage, and both netlists were proved equal
to their RTL:

* Slice: each store-queue entry's buffer also held one-hot (4 + 8 bits), balanced
  reductions for the age matrix and the index, a one-hot merge register, the bank choice
  handed to the line table one-hot, and the lookup's outcomes prepared for a hit and a
  miss ahead of the hit. 25,275 cells against 23,188 (+9%), mutant survivors 8 and 15 new
  (both in the one-hot buffer copy).
* Tracker: one-hot port pointers with the head's source registered a cycle early, the four
  ports' acceptance in parallel, an age matrix for the banks' class search, the epoch
  counts chosen one-hot from ``count + k``, the probe line copied once a bank. 22,010 cells
  against 20,187 (+9%), mutant survivors 3 and 104 new.

On the netlists that the grade's synthesis makes, neither moved the worst slack (slice
+104.7 against +106.2 ps, tracker +110.7 against +113.0 ps, on ideal clocks without wires),
since synthesis trades any slack beyond its own estimate for area. Synthesized for 750 and
800 ps, where that trade does not hide it, most classes gained 10 to 126 ps. With the first
step meeting every level, the restructuring would have cost 9% of cells and four mutant
survivors for margin that the layouts do not need, so it was left out.
