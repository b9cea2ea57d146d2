spares-01: spare cells seeded into release 2.0's routed layouts (slice-14, tracker-11, top-23)
============================================================================================

Release 2.1 is release 2.0 with spare cells in the base layers. In the working checkout
every level of 2.0 was laid out again by ``make grade-layout`` after the scan swap, the scan
stitching and the constraint guard had learnt to leave ``spare_*`` cells out by name. The
routed DEF of each level equals the one of 2.0's release build clean-04 byte for byte
(``make release-2.0-start``: slice ``0b4deac6``, tracker ``abbc8684``, top ``8587ac55``),
so the scripts' change moved nothing. The spare stage (``make spares-layout``) then seeded
the spares into each routed level in a flow variant of its own. The layouts with spares are
slice-14, tracker-11 and top-23.

The stage times each routed level at SS with its own extraction and lists every cell whose
worst setup slack is under 80 ps. Its least slacks read below sign-off's (slice 38.3 ps
against 51.0, tracker 21.8 against 36.7, top 41.6 against 78.4), so the list is the larger
one. Dense SLVT clusters go on a 3.3 um lattice over that logic and then at any listed cell
farther than 4.5 um from a kind, and regular RVT clusters at any point of the rows farther
than 19.5 um from a kind.

The first plans placed regular clusters on a 16 um lattice before the dense ones. That gave
31 regular and 111 dense clusters in the slice (1,248 spares) and 92 regular clusters at
the top, many of them where dense clusters already served the reach. Placing the dense
clusters first, and regular ones only where a point is still out of reach, gave 1,060
spares in the slice with the same reach. At the top, a first greedy plan kept seeding
clusters at one point of the east strip that no cluster could bring into reach, and the
plan then sets such a point aside and reports it.

.. list-table:: Spare stage and spare check (``make spares-layout``, ``make spares``)
   :header-rows: 1

   * - level
     - cells under 80 ps
     - clusters, dense and regular
     - spares and ties
     - reach of every kind
     - dense reach
     - utilization
     - SLVT share
     - router violations
   * - slice-14
     - 1,192
     - 110 and 15
     - 1,060 and 125
     - 19.05 um
     - 4.48 um
     - 55.91% to 57.41%
     - 9.12% to 12.33%
     - 0
   * - tracker-11
     - 5,590
     - 274 and 0
     - 2,192 and 274
     - 15.86 um
     - 4.78 um
     - 58.67% to 64.09%
     - 6.46% to 15.44%
     - 0
   * - top-23
     - 67
     - 24 and 68
     - 1,008 and 92
     - 24.75 um (``dff``), 19.37 um for the other kinds
     - 4.18 um
     - 82.19% to 82.40% of the core with the partitions
     - 5.53% to 6.49%
     - 0

The spare check fails at the top on the spare flops of the east strip, the 1.62 um wide
column of rows beside the slices' bank ports::

    FAIL  reach dff: 24.75 um at (175.97, 269.87), at most 20 um
    spares top: FAIL (1 item)

In three stretches of that strip (y 18.6 to 66.7, 94.2 to 142.3 and 245.4 to 293.8 um) no
row has the 25 free sites that an ``SDFHx1`` takes, because 2.0's port buffers stand there,
and the nearest rows with room lie 24 um up or down the strip. The other kinds fit. The miss
stands in ``signoff/pending`` as ``spares-top``; it cannot close without moving 2.0 cells.

The tracker's utilization rises by 5.4 points, not the plan's one point, because its logic
under 80 ps spreads over 233 of its 245 squares of 5 um, so the dense clusters cover nearly
the whole partition. The spare check's self-test (``make spares-selftest``) takes cluster
r000 out of the slice (every kind then fails at 28.7 to 30.2 um) and the ``nor2`` out of
cluster d060 (its mix and the dense reach fail at 27.68 um), and runs 16 small cases (14 that must fail, 2 that must pass).

Sign-off
--------

Each level had a whole sign-off run with ``--record`` in the working checkout, which renewed
its rows of ``runs/signoff.csv``. The frozen check of each level starts from 2.0's routed
DEF and keeps logic, placement, ports, pins, pin order and outline with ``spare_*``
excepted.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-13 (2.0, clean-04)
     - slice-14
     - tracker-10 (2.0, clean-04)
     - tracker-11
     - top-22 (2.0, clean-04)
     - top-23
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup at SS
     - +51.0 ps
     - +50.2 ps
     - +36.7 ps
     - +35.8 ps
     - +78.4 ps
     - +75.7 ps
   * - hold
     - +6.8 ps
     - +6.8 ps
     - +5.5 ps
     - +5.4 ps
     - +7.3 ps
     - +7.3 ps
   * - power
     - 16.93 mW
     - 16.94 mW
     - 3.67 mW
     - 3.70 mW
     - 76.1 mW in all
     - 76.2 mW in all
   * - static drop, worst rail
     - 0.42%
     - 0.42%
     - 0.23%
     - 0.24%
     - 0.89%
     - 0.89%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - none
     - 1,185, 0, 0, 0; 316
     - none
     - 2,466, 0, 0, 0; 997
     - none
     - 1,100, 0, 0, 0; 125

Every level passes: SIGNOFF PASS at ``sdu_slice_900`` (28 checks), ``sdu_tracker_900`` (27)
and ``sdu_top_900`` (30, its levels check reading the two partition runs), with the frozen
check of each::

    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS sdu_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The router's incremental pass over the tie nets moved the wires of some neighbours, which
costs the slice 0.8 ps, the tracker 0.9 ps and the top 2.7 ps of setup and the tracker
0.1 ps of hold. The spares are tied and do not switch, so power and drop barely move. The
runs took 21, 18 and 52 minutes on eight cores.

Own checks on these layouts: ``make scan`` shifts all seven chains at their 2.0 lengths,
``make fourstate`` and ``make netlist-latency`` (7 cycles) pass on the netlists with
spares, ``make targets`` passes every level's floorplan and layer checks and fails only the
top's spare flop reach above, and ``make handoff`` run alone (sign-off's extraction only)
builds the hand-off with the three spare lists, its flat timing at +35.8 ps setup at SS and
+6.8 ps hold at FF. Not run on these layouts: the release build from a fresh clone.
