grade-01: release 1.1 timed at the 900 MHz grade
================================================

Release 1.1's routed layouts (those of the release build clean-03: slice-12, tracker-09 and
top-21) were timed at 1.111 ns before any change for the grade, with ``make grade-baseline
GRADE_BASE=<clean-03's build folder>``:

* flat timing across the hierarchy in both modes at SS and FF (``flow/flat.mk``) on sign-off's
  netlists and parasitics of clean-03, with the grade's top constraints
  (``constraints/sdu_top_900_func.sdc``: ``clk`` at 1,111 ps, the external delays of 1.1),
  the worst path to every failing setup endpoint listed (``flow/scripts/path_list.tcl``) and
  sorted into classes (``flow/path_classes.py``);
* sign-off's timing, power and IR checks at each level under the grade's locked limits, on
  configurations written by ``flow/grade_baseline.py``. The partitions' functional budgets
  in these runs are 1.1's scaled by 1.111 / 1.25 (671 ps for 755, 489 for 550, 622 for 700),
  as a stand-in for the budgets that the grade derives again. The power workload runs at
  1.111 ns (``test=workload +period_ns=1.111``).

Flat timing
-----------

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
   func   SS         -100.6    -30370.1       19.8         0.0
   func   FF          222.3         0.0        6.0         0.0
   shift  SS         4073.6         0.0       19.8         0.0
   shift  FF         4514.9         0.0        6.0         0.0

942 setup endpoints fail, every one of them inside a partition. No path from or to a top
pin fails flat, and none between levels: the tracker's L2 request outputs keep +3.5 ps to
``l2_req_line[18]``, and the release broadcast from the tracker to the slices fails nowhere.
The clock reaches the partitions' port registers within 12.8 ps of the top's.

Failing endpoints by class, func at SS (worst path of each class: cells on the path, delay in
its cells and on its wires, and the capture clock's arrival against the launch):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst ps
     - cells
     - cell ps
     - wire ps
     - clock ps
     - cause
   * - tracker: a request port's read pointer into a bank's oldest-epoch class (``class_q``)
     - 40
     - -100.6
     - 26
     - 1,130.8
     - 10.4
     - +11.0
     - cells
   * - slice: pick's end at the store-data SRAM's read address (from ``revoke_q``)
     - 24
     - -90.7
     - 26
     - 1,109.5
     - 28.6
     - +58.5
     - SRAM setup
   * - tracker: port to other bank registers
     - 76
     - -86.1
     - 30
     - 1,100.2
     - 14.5
     - +12.0
     - cells
   * - tracker: bank to bank
     - 44
     - -81.6
     - 27
     - 1,088.6
     - 18.4
     - -1.2
     - cells
   * - tracker: bank to the hold mask registers
     - 92
     - -80.5
     - 18
     - 1,076.3
     - 33.8
     - -4.4
     - cells
   * - tracker: done buffer and banks to the allocation stage
     - 14
     - -64.7
     - 22
     - 1,089.4
     - 5.5
     - -2.6
     - cells
   * - tracker: bank or port to the send stage
     - 102
     - -64.0
     - 23
     - 1,050.9
     - 34.1
     - -3.7
     - cells
   * - tracker: probe line, bank or acknowledgment into the epoch counts
     - 39
     - -59.2
     - 24
     - 1,045.9
     - 25.7
     - -5.8
     - cells
   * - slice: line table to the bank stage, the input FIFO, the table itself and the queue
     - 376
     - -57.2
     - 26
     - 1,073.7
     - 7.4
     - -2.4
     - cells
   * - slice: line table to the line SRAMs' pins
     - 8
     - -50.4
     - 27
     - 1,064.4
     - 42.3
     - +70.0
     - SRAM setup
   * - slice: store queue to the line table
     - 88
     - -49.1
     - 19
     - 1,089.1
     - 8.6
     - +23.7
     - cells
   * - tracker: acknowledgment id to the hold mask and the L2 probe outputs' registers
     - 39
     - -49.6
     - 21
     - 1,057.7
     - 28.0
     - -3.5
     - cells

The epoch-count loop itself (a count register to a count register) fails nowhere at 1.111
ns; its inputs from the probe line, the banks and the acknowledgments do (-59.2 ps). The
slice's pick loop from register to register fails nowhere either; its end at the SRAM's read
address does (-90.7 ps). ``make grade-baseline-flat`` prints the full list by unit and writes
it to ``build/grade/baseline/classes.tsv``.

Sign-off at each level
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - worst setup at SS
     - failing endpoints
     - power at TT
     - static drop
   * - sdu_slice_900
     - -90.65 ps, ``revoke_q[7]`` to ``u_queue.u_data.u_macro/raddr_in[3]``
     - 124 of 15,039
     - 36.91 mW (33.75 at 1.25 ns)
     - 0.71% (limit 1%)
   * - sdu_tracker_900
     - -100.58 ps, ``g_port[1].u_port.read_q[1]`` to ``g_bank[2].u_bank.class_q[2]``
     - 446 of 8,162
     - 3.50 mW
     - 0.23% (limit 1%)
   * - sdu_top_900
     - -25.9 ps, ``u_tracker/l2_req_line[67]`` to ``l2_req_line[67]``; the tracker's
       own minimum period -110.4 ps
     - 10 of 1,460 outputs
     - 4.83 mW of its own
     - 1.94% estimated (limit 2%)

The top's L2 request outputs fail at sign-off by 25.9 ps, as the design review's DR14
expects, where flat timing passes them by 3.5 ps: the top reads the tracker's timing view,
whose output arcs carry the clock port's driving cell (about 25 ps, see the flat timing
document). A top run of sign-off counts a partition's power only from the partition's whole
run, so the top's drop in its baseline run (0.54%) leaves the partitions out. Scaled from
1.1's 1.77% at 142.43 mW to the grade's 4 x 36.91 + 3.50 + 4.83 = 155.98 mW, the top's drop
is 1.94%, against its 2% share, as DR15 expects.

Cause
-----

The failing paths are logic depth: 18 to 30 cells at about 40 ps each, with 5 to 43 ps of
wire and clocks within 17 ps of each other. The netlists were synthesized for 1.25 ns, where
synthesis stops adding speed once its estimate meets the clock: the slice had 5.4% LVT and
5.0% SLVT cells, the tracker 6.5% and 3.9%, against the 28% SLVT that the grade allows. The
SRAM paths have the SRAMs' clock pins 58 to 70 ps later than the launching registers, which
helps their setup.

Plan
----

.. list-table::
   :header-rows: 1

   * - class
     - first step
     - then, if the first step leaves a miss
   * - every register-to-register class of the slice and the tracker
     - synthesis for 1.111 ns (``SYNTH_GRADE=_900``), which maps the deep paths to LVT and
       SLVT cells within the 28% share, and the flow's repair at the new clock
     - RTL restructuring of the class inside its cycle: precomputed eligibility and one-hot
       state in the slice's pick and lookup, one-hot port pointers, an age matrix for the
       banks' class search and a one-hot count choice in the tracker; no stage added
   * - SRAM address and data
     - as above; the SRAM pins face the logic in 1.1's floorplan already
     - the SRAM's clock behind its own gate (see IR), a one-hot read address
   * - tracker's L2 request outputs (DR14)
     - the tracker's budget keeps 700 ps at its L2 pins, 650 ps outside and 50 ps for the
       top's stubs, so the tracker must close its output paths in 371 ps on its own
       (1,111 ps less 700 ps and the 40 ps uncertainty)
     - the output registers placed at the north edge, upsized output buffers
   * - release broadcast (DR16)
     - none: it does not fail, and no stage is added
     -
   * - IR at the top (DR15)
     - each SRAM port's clock gated by its enable inside the SRAM wrapper
     - a denser M9 grid at the slices
