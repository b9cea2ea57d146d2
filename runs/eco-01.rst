eco-01: release 1.1 laid out as an ECO on release 1.0 (tracker-09, top-21)
===========================================================================

``make eco-layout`` in the working checkout, on 15 cores with the layout pinned to four
threads: ``make release-1.0`` laid out commit 867186e in ``build/release-1.0`` (22 minutes,
the layouts of slice-12, tracker-08 and top-20), ``make eco-synth`` synthesized the tracker
from the RTL with ``eco/01`` to ``eco/03`` applied (20,689 cells against 18,621, proved
equal to that RTL), and the ECO took the three levels in turn. The tracker's and the top's
sign-off figures below come from whole sign-off runs with the release bars on these layouts,
one level at a time (``signoff run signoff/LEVEL.toml -j 11 --release``), and the frozen
figures from runs of that check alone once its start was given as DEF. The slice was judged
as a whole only in the release build. The release build ``clean-03.rst`` built the same
layouts from a fresh clone, file for file (the tracker's DEF, netlist, abstract and timing
views, the tracker's netlist from synthesis and the slice's and the top's DEFs have the same
SHA-256 in both), and judged all three levels.

The first whole run of the tracker gave its frozen check 1.0's database as the start, which
sign-off's OpenROAD refused (``incompatible database schema revision 0.139 > 0.129``); the
configurations now give 1.0's routed DEF instead.

Slice: 1.0's slice as it stands
-------------------------------

``make eco-slice`` copies 1.0's routed slice (slice-12), its views and its GDS into
``build/eco/layout``. Its DEF, netlist, GDS and abstract are those of 1.0 byte for byte
(``make eco-views``). Sign-off's frozen check cannot judge it: it stops on a start whose
content equals the final layout's (``frozen.start is the final layout itself``), and 1.0's
database as the start is refused for its schema (revision 0.139 against the 0.129 that
sign-off's OpenROAD reads). The row ``sdu_slice:frozen`` of ``signoff/pending`` holds it
open, with the byte comparison standing in: no cell added, removed, resized or moved and no
net rerouted.

Tracker (tracker-09): laid out again inside its 1.0 interface
-------------------------------------------------------------

The tracker's netlist went through the tracker's scripts of 1.0 unchanged (floorplan, pins,
power grid and M6 bands, scan stitching, placement, clock tree, routing and the post-route
ECO stage), in its 1.0 outline of 161.838 x 37.8 um. The pins come from the same pin script,
so they are the same; sign-off's frozen check against 1.0's routed tracker passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   figures: cells_added=6104 cells_removed=3799 cells_resized=12341 cells_moved=17931
            nets_rerouted=25552

The cell figures count the whole new layout against 1.0's, since the tracker was placed and
routed again. Its abstract has 1.0's 813 pins and the same obstructions on every routing and
cut layer (M1 to M6); only the implant shapes of its cells differ, as they must with new
cells (``flow/compare_abstract.py`` in ``make eco-views``):

.. code-block:: text

   pins: 813 and 813, 0 differ
   obstructions M1 ... M6   ROUTING   1 1 61 61 61 7 shapes each, 0 differ
   obstructions LVTN/LVTP/RVTN/RVTP/SLVTN/SLVTP   IMPLANT   differ, not judged

.. list-table:: Tracker, 1.0 against 1.1
   :header-rows: 1

   * - figure
     - tracker-08 (1.0)
     - tracker-09 (1.1)
   * - synthesized cells, registers
     - 18,621
     - 20,689, 4,052
   * - routed cells without fill (``flow/cell_count.py``)
     - 22,443
     - 24,748
   * - utilization (``make targets``)
     - 54.6%
     - 57.9%
   * - SLVT share
     - 3.4%
     - 4.1%
   * - flow's setup slack after the repair at global route
     - +37.7 ps
     - +19.0 ps
   * - global-route congestion entries after repair (same count for both)
     - 18
     - 22
   * - post-route ECO stage
     - 
     - 19 hold buffers added, 2 cells resized, 2 moved; setup +28.6 ps, hold +8.1 ps in the flow
   * - sign-off setup at SS, hold at FF
     - +69.9 ps, +5.4 ps
     - +38.4 ps, +6.0 ps
   * - wire length
     - 161,056 um
     - 176,511 um
   * - IR drop, power
     - 0.20%, 2.93 mW
     - 0.20%, 3.12 mW
   * - router DRC, sign-off DRC
     - 0, pass
     - 0, pass
   * - mutants caught, all and control (release runs)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (clean-03)
   * - coverage of lines and branches
     - 100%, 100%
     - 100%, 100%

The worst setup path at SS now runs from a request port's read pointer
(``g_port[1].u_port.read_q[1]``) into bank 2's registered class of the oldest waiting epoch
(``g_bank[2].u_bank.class_q``), the new logic of ``eco/02-l2-oldest-first.patch``. The
worst hold at FF is a scan link (``g_bank[1].u_bank.holding_q[2]`` to a scan input),
as in 1.0.

The epoch-count loop of the requirements is unchanged in the RTL (the patch only brings the
oldest-epoch pointer out of ``sdu_tracker_epochs``) and stays within its cycle.
``make eco-loop-report`` (``flow/scripts/report_loop.tcl``, the flow's extraction, clocks
propagated, no OCV) gives its worst setup slack into the 48 count registers:

.. code-block:: text

   1.1: slow   worst setup slack into the counts    64.41 ps, into any register    28.60 ps
   1.0: slow   worst setup slack into the counts    80.05 ps, into any register    64.98 ps

Sign-off met every endpoint of the tracker at every corner, the counts' included.

.. image:: ../doc/images/sdu_tracker_eco_routed.png
   :width: 800
   :alt: sdu_tracker routed, run tracker-09

Top (top-21): 1.0's routed top with the new tracker views
---------------------------------------------------------

``make eco-top`` takes 1.0's routed top database and its constraints, and runs the
post-route ECO stage of 1.0 (``flow/scripts/eco.tcl``) on it with the views of the new
tracker (its abstract, timing views at SS, TT and FF, and GDS), then the finish and the GDS.
The stage extracted the layout at both corners and found nothing to repair:

.. code-block:: text

   ECO of sdu_top on 5_3_fillcell.odb: no change
           corner   setup WS  setup TNS    hold WS   hold TNS
   before  slow        92.45       0.00      26.06       0.00
   before  fast       338.14       0.00       9.85       0.00
   cells added: 0   cells removed: 0   cells resized: 0   cells moved: 0   nets rerouted: 0

So the top's routed DEF and netlist are 1.0's byte for byte, and so are its abstract and pin
orders (``make eco-views``); its GDS differs in the tracker inside it. Sign-off's frozen
check stops on that DEF as it does at the slice, and the row ``sdu_top:frozen`` of
``signoff/pending`` holds it open, with the byte comparison standing in.

Sign-off of the top on these views: setup +113.1 ps at SS (+158.7 ps in top-20), now on
the path from the tracker's request output ``u_tracker/l2_req_line[67]`` to the pin
``l2_req_line[67]``, whose clock-to-output the new tracker's timing view sets; hold +8.6 ps
at FF, as in top-20. Every port register of the top lies within 7.7 ps of its level's mean
clock arrival (at most 62.5 ps), and the tracker's mean register arrival at SS rose from
179.2 ps to 187.5 ps, which the top's tree, built for 1.0's tracker, absorbs. Routing, DRC
on the merged GDS (with the new tracker's GDS inside), LVS to the partitions' pins, IR drop
and every check of the function passed. The top's run in this working checkout came before
the slices' own run, so its power and IR figures count the slices at their Liberty views
only; the release build's figures are in ``clean-03.rst``.

Frozen figures by level
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - kept
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
     - from
   * - ``sdu_slice``
     - everything (the files of 1.0)
     - 0
     - 0
     - 0
     - 0
     - 0
     - ``make eco-views`` (sign-off's check stopped, see above)
   * - ``sdu_tracker``
     - ports, pins, pin order, outline
     - 6,104
     - 3,799
     - 12,341
     - 17,931
     - 25,552
     - sign-off's frozen check
   * - ``sdu_top``
     - everything (the DEF and netlist of 1.0)
     - 0
     - 0
     - 0
     - 0
     - 0
     - ``make eco-views`` (sign-off's check stopped, see above)
