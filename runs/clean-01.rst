clean-01: the clean build
=========================

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
commit b4f89b4 with an empty build folder, on 15 cores with the layout pinned to four
threads. It synthesized the three levels, proved each netlist equal to its RTL, laid out
the slice, the tracker and the top to GDS with the post-route ECO of each, wrote the
partition views, ran a whole sign-off of each level with ``--record``, and then the
project's own checks.

The build repeats the kept build exactly. Each level's ECO report, the slice's and the
tracker's sign-off figures, and the top's clock report (``make clock-report-top``) are
the same to the last digit as those of slice-12, tracker-08 and top-20, which were built
step by step in the kept build folder. The runs of this build are therefore slice-12,
tracker-08 and top-20 too.

Time
----

.. list-table::
   :header-rows: 1

   * - part
     - from
     - took
   * - synthesis and equivalence of the three levels
     - 02:48
     - 1 min
   * - layout of the slice, the tracker and the top, the views and the first hand-off
     - 02:50
     - 10 min
   * - whole sign-off of ``sdu_slice``
     - 03:00
     - 26 min
   * - whole sign-off of ``sdu_tracker``
     - 03:26
     - 16 min
   * - whole sign-off of ``sdu_top`` (its DRC deck took 57 min)
     - 03:41
     - 59 min
   * - own checks, flat timing included (four sessions of 6.5 min, two at a time)
     - 04:40
     - 16 min

Nothing failed, and nothing had to be fixed in the build. The hand-off of this commit was
built before the sign-off runs. The full hand-off of the later flow (sign-off's
parasitics, written constraints, flat timing reports and pin orders) was built afterwards
in the same build folder with ``make handoff HANDOFF_SIGNOFF=whole``. That run showed that
the constraint guards' self-test, the last own check, had rewritten the slice's command
stamps from its own build folder, so the slice and everything after it were laid out
again. The results were the same, since the flow repeats exactly at four threads, and the
stamps now lie in each run's own build folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdu_slice``
     - ``sdu_tracker``
     - ``sdu_top``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
   * - setup, SS
     - +48.4 ps
     - +69.9 ps
     - +158.7 ps
   * - hold, FF
     - +7.3 ps
     - +5.4 ps
     - +8.6 ps
   * - mean clock arrival at the registers, SS / TT / FF
     - 197.6 / 149.5 / 123.6 ps
     - 179.2 / 134.2 / 109.7 ps
     - 259.7 / 198.2 / 165.7 ps
   * - clock skew (sign-off)
     - 43.2 ps
     - 18.0 ps
     - 29.8 ps
   * - static drop, VDD / VSS
     - 0.65% / 0.63%
     - 0.20% / 0.19%
     - 1.77% / 1.74%
   * - cell area (sign-off)
     - 4,666.4 um2
     - 3,317.0 um2
     - 2,385.9 um2
   * - DRC deck windows judged
     - 36 of 119
     - 36 of 68
     - 130 of 648

.. code-block:: text

   SIGNOFF PASS sdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdu_tracker: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   pass levels sdu_slice | build/signoff/sdu_slice/report.json says PASS
   pass levels sdu_tracker | build/signoff/sdu_tracker/report.json says PASS
   pass goals die_area_um2/min | 62403 (at least 62403)
   SIGNOFF PASS sdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks all passed: four-state on the RTL and the routed netlists, scan shift
through all seven chains (2,904, 96, 3,997 and four of 7,143 registers) with the three
broken chains failing, a release latency of 7 cycles on the routed netlists of all levels
together with the slowed copy failing at 9, the layout targets with their eleven bad
cases failing, flat timing with its self-test, the pin order self-test (8 cases) and the
constraint guards' two stops:

.. code-block:: text

   [ERROR FLW-0972] the constraints give 2 messages on reading, such as for a name that matches nothing, the first: [WARNING STA-0366] port 'bank_grant' not found.
   PASS unmatched
   [ERROR FLW-0977] check_setup finds gaps in the constraints: 89 input ports missing set_input_delay, such as grant_buffer[0]; 14 unconstrained endpoints, such as grant_buffer_q[0]$_DFF_P_/D
   PASS unconstrained

Flat timing (flat-02)
---------------------

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  run s
   func   SS           48.3         0.0       21.9         0.0    385
   func   FF          391.0         0.0        7.2         0.0    380
   shift  SS         4090.3         0.0       21.9         0.0    381
   shift  FF         4519.3         0.0        7.2         0.0    373

Every net is annotated, every partition port meets its budget (``doc/flat_ports.inc``),
and each partition's port registers lie within 12.8 ps at SS and 10.6 ps at FF of the
top's, against the project's bound of 62.5 ps.

Hold at FF
----------

Every hold slack is non-negative with the locked hold uncertainty of 8 ps. The worst end
of each level at FF and what sets it:

.. list-table::
   :header-rows: 1

   * - level
     - slack
     - worst end
     - what sets it
   * - ``sdu_slice`` (slice-12)
     - +7.3 ps
     - scan link ``u_input.g_item[4].item[112]`` to ``u_input.g_item[2].item[112]/SI``
     - repair stops at the flow's 8 ps margin on the flow's own constraints and extraction
   * - ``sdu_tracker`` (tracker-08)
     - +5.4 ps
     - input ``l2_ack_id[13]`` to ``ack_id_q[13]/D``
     - the hold budget of 0 ps at the mean clock arrival, derated on both clock paths
   * - ``sdu_top`` (top-20)
     - +8.6 ps
     - scan link ``u_commit.u_odd.g_row[1].row_data[49]`` to ``u_steer.g_slice[2].data[4]/SI``
     - repair to the 8 ps margin
   * - flat (flat-02)
     - +7.2 ps
     - tracker scan link ``g_port[2].u_port.g_slot[3].line_q[12]`` to ``g_port[3].u_port.in_line_q[0]/SI``
     - the tracker's repair to the margin; assembled, the tracker's inputs come through
       the top's wires and buffers and are no longer its worst ends

The commit inputs, which set flat-01's hold (+1.8 ps on ``cmt_addr[29]``), are no longer
the worst ends: the top's tree is 75 ps shorter, so the 5% derates on the two clock paths
of an input take less.

Cells as placed
---------------

``flow/cell_count.py`` counts the routed cells of each level by the step that added them,
from the instance names that each step gives. The SRAMs and the partitions are left out.

.. list-table::
   :header-rows: 1

   * - cells
     - ``sdu_slice``
     - ``sdu_tracker``
     - ``sdu_top``
     - all (four slices)
   * - from synthesis
     - 22,353
     - 18,475
     - 7,044
     - 114,931
   * - clock tree
     - 447
     - 304
     - 232
     - 2,324
   * - hold repair
     - 1,242
     - 702
     - 536
     - 6,206
   * - setup, slew and long-wire repair
     - 1,892
     - 1,459
     - 5,837
     - 14,864
   * - port buffers
     - 628
     - 792
     - 1,740
     - 5,044
   * - scan stitching and tie cells
     - 69
     - 5
     - 8
     - 289
   * - taps
     - 1,690
     - 706
     - 5,477
     - 12,943
   * - total without fill
     - 28,321
     - 22,443
     - 20,874
     - 156,601

The plan puts the placed design at about 123,000 cells. The synthesized netlists hold
114,931 of the placed cells, and the layout adds 41,670. Taps are the largest share
(12,943), most of them at the top, whose rows in the west strip, the channels and the
south band are short and each need their own. Setup, slew and long-wire repair follow
(14,864): at the top, 2,385 of its 5,837 come from the repair at global route on the long
nets that cross the partitions. Port buffers (5,044), hold repair (6,206) and the clock
trees (2,324) make up most of the rest.

Release runs
------------

The release bars were then run on the same layouts, one level at a time
(``signoff run signoff/NAME.toml --release``, each in a folder of its own), with the
``record`` check comparing every figure with ``runs/signoff.csv`` as recorded above:

.. code-block:: text

   SIGNOFF PASS sdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdu_tracker: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 26, 17 and 51 minutes. Nothing was open. The flow has changed since commit
b4f89b4 in its hand-off and stamps only, so no release is named after this build. The
release is to come from a clean build of the commit that it names.

