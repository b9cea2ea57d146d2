Integration notes
=================

Balsam-SDU is delivered as one hard block, ``sdu_top``, of which the chip
places 96 copies, one beside each core. Each copy connects to the core's commit
stage on its west edge, to the core's four L1D banks on its east edge, to the
core's L2 mesh stop on its north edge, and to the APB configuration bus and the
scan network on its south edge. The ports and the rules that hold at them are
given in the interface specification. These notes give what the chip needs to
place, connect, clock, reset, test and power the block.

These notes describe release 3.0, the 900 MHz block with a probe port of two lanes. It is
release 2.1 with a second probe lane (see Changes in release 3.0), for the same chip
floorplan: the top keeps 1.1's outline and external delays, and every pin of 1.1 keeps its
place. Release 3.0 is commit aef133d, built by its release build clean-06 (run record
clean-06), whose layouts equal those of slice-14, which is 2.1's slice, tracker-12 and
top-24 (run record probe-01) byte for byte. The figures below name the run that made them.
Figures of the runs of clean-04 (slice-13, tracker-10 and top-22) are those of 2.0's
layouts. How to check out each release is told in Releases below.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - grade
     - commit
     - release build
     - check out with
   * - 3.0
     - 900 MHz, two probe lanes
     - aef133dc052c940cfa60d9896fc737c8a8a5a879
     - clean-06
     - ``git checkout aef133d``
   * - 2.1
     - 900 MHz, with spares
     - 2a3638dae7377ed1847e8ab774a45869883f3bb9
     - clean-05
     - ``git checkout 2a3638d``
   * - 2.0
     - 900 MHz
     - 5f5ccb5abf510321136001c4a369bf363f168465
     - clean-04
     - ``git checkout 5f5ccb5``
   * - 1.1
     - 800 MHz
     - e6fe1b274be4761f6cb0b07795df88ad366a7294
     - clean-03
     - ``git checkout e6fe1b2``
   * - 1.0
     - 800 MHz
     - 867186e599598828d0ac3ebcaf434a2e4a9f3b18
     - clean-02
     - ``git checkout 867186e``

A release is named by its commit, which every clone of the repository holds; a tag may
not come with a clone. ``make signoff`` from a fresh checkout of a release's commit with an
empty build folder builds that release's layouts and hand-off. In a checkout of 2.0,
``make release-1.0`` also lays out 1.0 from its commit into ``build/release-1.0``; 1.0's
routed top, which 1.1 kept byte for byte, is the start of 2.0's frozen check. In this tree,
``make release-1.0`` does the same, and 1.0's routed top stands for 1.1's abstract and pin
orders in ``make grade-interface``.

Changes in release 3.0
----------------------

Release 3.0 gives the block a probe port of two lanes. Once every L1D set is full, each new
line waits for a probe of the line whose way it takes (interface specification, section L2
port, rule 3). With one lane and one probe credit, 2.1's RTL gives 330 stores per 1,000
cycles with one store per line and 669 with two stores per line. With two lanes of four
credits, 3.0 gives 1,688 and 2,000 (testbench ``test=full_l1d`` at 1.111 ns, run record
probe-01).

For the chip, the changes are these:

* The probe port has two lanes. ``l2_prb_valid``, ``l2_prb_credit`` and ``l2_prs_valid``
  have one bit per lane, and ``l2_prb_line`` carries the line of lane 0 in bits 0 to 39
  and that of lane 1 in bits 40 to 79. Each lane has four probe credits of its own and
  answers its probes in the order of their arrival, and the two lanes are independent. The
  interface specification, section L2 port, gives the rules.
* The L2 agent must change even where it uses lane 0 alone, because lane 0 now receives
  four initial credits after ``l2_agent_ready`` is seen high. An L2 agent built for 2.1
  does not serve 3.0.
* Every pin of 1.1 keeps its place, shape and layer, and the outline is 1.1's. The pins of
  the one-lane port are bit 0 of the probe buses, and the 43 new pins of lane 1 lie east of
  them on the north edge (see North edge). ``make grade-interface`` finds the abstract's
  pins of 1.1 in place (none differs), the 43 new pins, and the pin files equal to 1.1's
  but for the new pins.
* The external delays and the port budgets are unchanged, and the new L2 pins take the same
  650 ps as the other ``l2_`` ports.
* The tracker is laid out anew inside its outline of 1.1, and the top is laid out anew on
  the partitions of 3.0, so the abstract's obstructions change. The slice is 2.1's, and
  sign-off keeps its frozen check against 2.0's routed slice. The tracker and the top have
  no frozen check against 2.0.
* Scan chain 2, through the tracker, holds 4,391 registers instead of 4,052 and delivers its
  pattern inverted (see Scan), so the chip's test program must change. The other six chains
  keep their lengths.
* The timing views, the GDS and the power change. With the sustained workload, sign-off of
  top-24 estimates the block's power at 77.49 mW, against 76.19 mW in 2.1.
* Every level holds spare cells for metal-only ECOs, as in 2.1 (see Metal-only ECOs).

The release latency stays at 7 cycles, the throughput at 2,000 stores per 1,000 cycles in
the workload and 1,693 with one store per line, and the release delay with one L2 request
credit per lane at 75 cycles (testbench runs of the working checkout at 1.111 ns).

Changes in release 2.0
----------------------

Release 2.0 runs ``clk`` at 1.111 ns (900 MHz) in ``func``. Everything else that the chip
sees is kept:

* The ports, their protocols and every rule of the interface specification are those of
  1.1, L2 requests oldest epoch first included. The release latency stays at 7 cycles, the
  throughput at 2,000 stores per 1,000 cycles in the workload and 1,692 with one store per
  line, and the release delay with one L2 request credit per lane at 75 cycles.
* The block's outline (176.64 x 353.28 um), its pins (shapes, layers and edges), its pin
  files and its external delays (450, 500 and 650 ps on the core-clock ports, 5 ns on the
  APB and scan ports) are those of 1.1, so the neighbours' layouts and timing stand as
  they are. Sign-off's frozen check of the top against 1.1's routed top passes on ports,
  pins, pin order and outline, and ``make grade-interface`` finds the abstract's pins, the
  pin files and the external delays of the constraints equal to 1.1's.
* The abstract's obstructions are new: the top was laid out again inside, so its metal on
  M1 to M7 lies elsewhere. As in 1.1, the block is judged with nothing of the chip routed
  over it below M8.
* The scan chains keep their lengths of 1.1 (see Scan).

What changes for the chip is the clock, the timing views and the power. Each SRAM port's
clock is now gated by its enable inside the block, so the block draws about half its power
of 1.1 at a higher clock (see Power), and every level was synthesized and laid out again.

Changes in release 1.1
----------------------

Release 1.1 changes the order in which the block asks the L2 for ownership. In 1.0 the
tracker took its four entry banks' requests in round-robin order, whatever their epoch, so
while the L2 returned few request credits, requests of younger epochs could take the
credits that the oldest unreleased epoch needed, and its release waited one L2 round trip
or more for each of them. In 1.1 the requests leave the L2 port oldest epoch first:
epochs rank by age from the oldest epoch in flight, requests of one epoch leave in
round-robin order among the banks, and a lane spends its last credit only on a request of
the oldest epoch that has one waiting. The interface specification gives the order and
what it bounds. With one request credit per lane, the oldest epoch's release comes 75
cycles after the release with ample credits, against 155 cycles in 1.0 (testbench
``test=l2_order``); with ample credits nothing changes.

For the chip, that is the whole change:

* The ports, their protocols and the rules of the interface specification are those of
  1.0, but for the order of L2 requests. No rule of the L2 port depends on that order, so
  an L2 agent built for 1.0 serves 1.1 unchanged.
* The block's outline, pins, pin files, abstract (``sdu_top.lef``) and budgets are those
  of 1.0 byte for byte, so no neighbour of the block needs to redo anything.
* The top's own placement, routing and clock tree are those of 1.0: the post-route ECO on
  1.0's routed top with the new tracker's views found nothing to repair, and the top's DEF
  and netlist are those of 1.0.
* The tracker partition inside the block is new: synthesized again (20,689 cells against
  18,621) and laid out again inside its 1.0 outline, with the same pins, power grid and M6
  bands, and an abstract with the same pins and routing obstructions.
* The scan chain through the tracker (chain 2, ``scan_in[2]`` to ``scan_out[2]``) holds
  4,052 registers instead of 3,997, and so delivers its pattern true instead of inverted
  (see Scan). The chip's test program must take the new length; the other six chains are
  those of 1.0.
* Timing, power and the views that depend on the tracker change: the block's GDS, its
  timing views, the flat timing and the tracker's own hand-off files. The list of hand-off
  files that differed from 1.0's, and why, is in the integration notes of release 1.1
  (commit e6fe1b2).

Targets that 1.0 met and 1.1 meets again: release latency of 7 cycles on the routed
netlists of all levels together (at most 8), 2,000 stores per 1,000 cycles in the workload,
and 1,692 stores per 1,000 cycles with one store per line (1,676 in 1.0).

Outline and orientation
-----------------------

The block is a rectangle of 176.64 x 353.28 um, twice as tall as it is wide,
with its origin at the lower left corner. The outline was fixed at RTL freeze
and last written for placed-08. The abstract declares no symmetry, so the block
is placed in R0 (orientation N) only. Every copy therefore has its commit port
to the west, its bank ports to the east and its L2 port to the north.

The block's cell rows cover the core area from (1.08, 1.08) to (176.094,
352.62) um. Its pins lie on the M4 and M5 tracks counted from the origin
(offset 0.012 um, pitch 0.048 um). Placed with its origin on the 0.192 um grid,
the block keeps its M4 to M7 tracks on those of the chip, as the partitions do
inside it.

Five partitions are placed inside the block from north to south, all in R0.
The top's own logic lies in a strip of 12.096 um along the west edge, in a band
of 10.368 um along the south edge and in the four channels of 10.848 um between
the partitions.

.. list-table:: Partitions in the routed top (top-24)
   :header-rows: 1

   * - instance
     - module
     - origin (um)
     - size (um)
   * - ``u_tracker``
     - ``sdu_tracker``
     - 12.096, 312.96
     - 161.838 x 37.8
   * - ``u_slice0``
     - ``sdu_slice``
     - 12.096, 237.312
     - 161.838 x 64.8
   * - ``u_slice1``
     - ``sdu_slice``
     - 12.096, 161.664
     - 161.838 x 64.8
   * - ``u_slice2``
     - ``sdu_slice``
     - 12.096, 86.016
     - 161.838 x 64.8
   * - ``u_slice3``
     - ``sdu_slice``
     - 12.096, 10.368
     - 161.838 x 64.8

.. list-table:: Layers
   :header-rows: 1

   * - layers
     - use
   * - M1 to M6
     - routing inside the partitions, with M6 shared with the top in bands
   * - M1 to M7
     - the top's signal routing, with its north-south buses on M7 over the
       slices and its east-west crossings in the M6 bands
   * - M4, M5
     - signal pins, M4 on the west and east edges, M5 on the north and south
       edges
   * - M7
     - supply straps that join the top's grid to the partitions' M6 supply pins
   * - M8, M9
     - the top's supply mesh, with the supply pins on M9

Nothing of the block's signal routing lies above M7, and nothing of its supply
above M9. Sign-off holds both ceilings as limits.

Pins
----

The block has 1,883 signal pins. Every pin is a rectangle of 0.024 um along the
edge and 0.084 um deep, with its outer side on the die edge. The tables below
give each bus with the centres of its first and last pin along the edge. They
were taken from the routed top of top-24 with ``flow/pin_order.py``, which also
checks every pin against the port list and the planned order.

.. list-table:: Edges of the routed top (top-24)
   :header-rows: 1

   * - edge
     - pins
     - layer
     - order
     - pitch (um)
   * - west
     - 246
     - M4
     - north to south
     - 0.192
   * - east
     - 1,324
     - M4
     - north to south
     - 0.144
   * - north
     - 214
     - M5
     - west to east
     - 0.288 to 0.864, above the tracker's own pins
   * - south
     - 99
     - M5
     - west to east
     - 0.576

West edge
~~~~~~~~~

The commit port is centred on the edge. Its bits rise from north to south.
``clk`` and ``rst_n`` lie between bits 5 and 6 of ``cmt_data``, at the middle
of the edge. Positions are y coordinates in um.

.. list-table:: West edge, commit stage (top-24)
   :header-rows: 1

   * - bus
     - bits
     - direction
     - layer
     - first and last pin (y)
     - order of bits
   * - ``cmt_core_ready``
     - 1
     - in
     - M4
     - 200.172
     -
   * - ``cmt_sdu_ready``
     - 1
     - out
     - M4
     - 199.980
     -
   * - ``cmt_credit``
     - 2
     - out
     - M4
     - 199.788 to 199.596
     - 0 to 1, southward
   * - ``cmt_valid``
     - 2
     - in
     - M4
     - 199.404 to 199.212
     - 0 to 1, southward
   * - ``cmt_fence``
     - 2
     - in
     - M4
     - 199.020 to 198.828
     - 0 to 1, southward
   * - ``cmt_mask``
     - 16
     - in
     - M4
     - 198.636 to 195.756
     - 0 to 15, southward
   * - ``cmt_addr``
     - 92
     - in
     - M4
     - 195.564 to 178.092
     - 0 to 91, southward
   * - ``cmt_data``
     - 128
     - in
     - M4
     - 177.900 to 153.132
     - 0 to 127, southward, with ``clk`` and ``rst_n`` between bits 5 and 6
   * - ``clk``
     - 1
     - in
     - M4
     - 176.748
     -
   * - ``rst_n``
     - 1
     - in
     - M4
     - 176.556
     -

East edge
~~~~~~~~~

Each bank's pins lie level with the bank pins of its slice, bank 0 northmost.
Every bank has the same order, and bank *k* lies 75.648 um south of bank
*k* - 1. The data, byte enables and parity follow the words of the slice's
line-buffer SRAMs. In each bank they run as four groups, for words 3, 1, 2 and
0 from north to south. Each group holds the 64 data bits of its word, then its
8 byte enables and then its 8 parity bits, each with its bits rising southward.
Positions are y coordinates in um.

.. list-table:: East edge, L1D banks (top-24)
   :header-rows: 1

   * - bus
     - bits
     - direction
     - layer
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - ``bankk_ready``
     - 1
     - in
     - M4
     - 293.484
     - 217.836
     - 142.188
     - 66.540
   * - ``bankk_valid``
     - 1
     - out
     - M4
     - 293.340
     - 217.692
     - 142.044
     - 66.396
   * - ``bankk_half``
     - 1
     - out
     - M4
     - 293.196
     - 217.548
     - 141.900
     - 66.252
   * - ``bankk_way``
     - 2
     - out
     - M4
     - 293.052 to 292.908
     - 217.404 to 217.260
     - 141.756 to 141.612
     - 66.108 to 65.964
   * - ``bankk_set``
     - 6
     - out
     - M4
     - 292.764 to 292.044
     - 217.116 to 216.396
     - 141.468 to 140.748
     - 65.820 to 65.100
   * - ``bankk_data``
     - 256
     - out
     - M4
     - 291.900 to 248.268
     - 216.252 to 172.620
     - 140.604 to 96.972
     - 64.956 to 21.324
   * - ``bankk_be``
     - 32
     - out
     - M4
     - 282.684 to 247.116
     - 207.036 to 171.468
     - 131.388 to 95.820
     - 55.740 to 20.172
   * - ``bankk_par``
     - 32
     - out
     - M4
     - 281.532 to 245.964
     - 205.884 to 170.316
     - 130.236 to 94.668
     - 54.588 to 19.020

``way`` and ``set`` rise southward from bit 0. The groups of bank 0 are:

.. list-table:: Data, byte enable and parity groups of bank 0 (top-24)
   :header-rows: 1

   * - word
     - ``bank0_data``
     - ``bank0_be``
     - ``bank0_par``
   * - 3
     - bits 192 to 255, 291.900 to 282.828
     - bits 24 to 31, 282.684 to 281.676
     - bits 24 to 31, 281.532 to 280.524
   * - 1
     - bits 64 to 127, 280.380 to 271.308
     - bits 8 to 15, 271.164 to 270.156
     - bits 8 to 15, 270.012 to 269.004
   * - 2
     - bits 128 to 191, 268.860 to 259.788
     - bits 16 to 23, 259.644 to 258.636
     - bits 16 to 23, 258.492 to 257.484
   * - 0
     - bits 0 to 63, 257.340 to 248.268
     - bits 0 to 7, 248.124 to 247.116
     - bits 0 to 7, 246.972 to 245.964

North edge
~~~~~~~~~~

Each ``l2_`` pin lies straight above the same pin of the tracker, so the pitch
varies along the edge. Every bus has its bits rising from west to east. The
probe buses are split by lane. The pins of lane 0 (bit 0 of each bus and bits 0
to 39 of ``l2_prb_line``) lie where release 1.1 has its one-lane probe pins, and
those of lane 1 follow east of them in the same order. Positions are x
coordinates in um.

.. list-table:: North edge, L2 mesh stop (top-24)
   :header-rows: 1

   * - bus
     - bits
     - direction
     - layer
     - first and last pin (x)
   * - ``l2_agent_ready``
     - 1
     - in
     - M5
     - 44.076
   * - ``l2_sdu_ready``
     - 1
     - out
     - M5
     - 44.652
   * - ``l2_req_credit``
     - 2
     - in
     - M5
     - 45.228 to 45.900
   * - ``l2_req_valid``
     - 2
     - out
     - M5
     - 46.380 to 46.956
   * - ``l2_req_id``
     - 18
     - out
     - M5
     - 47.532 to 57.324
   * - ``l2_req_line``
     - 80
     - out
     - M5
     - 57.900 to 103.404
   * - ``l2_ack_valid``
     - 2
     - in
     - M5
     - 103.980 to 104.556
   * - ``l2_ack_id``
     - 18
     - in
     - M5
     - 105.276 to 114.924
   * - ``l2_ack_way``
     - 4
     - in
     - M5
     - 115.500 to 117.228
   * - ``l2_prb_valid[0]``
     - 1
     - in
     - M5
     - 117.804
   * - ``l2_prb_line[39:0]``
     - 40
     - in
     - M5
     - 118.380 to 140.844
   * - ``l2_prb_credit[0]``
     - 1
     - out
     - M5
     - 141.420
   * - ``l2_prs_valid[0]``
     - 1
     - out
     - M5
     - 141.996
   * - ``l2_prb_valid[1]``
     - 1
     - in
     - M5
     - 142.524
   * - ``l2_prb_line[79:40]``
     - 40
     - in
     - M5
     - 143.148 to 165.612
   * - ``l2_prb_credit[1]``
     - 1
     - out
     - M5
     - 166.188
   * - ``l2_prs_valid[1]``
     - 1
     - out
     - M5
     - 166.764

South edge
~~~~~~~~~~

The south pins are centred on the edge at a pitch of 0.576 um, with the bits
of every bus rising from west to east. Positions are x coordinates in um.

.. list-table:: South edge, APB and scan (top-24)
   :header-rows: 1

   * - bus
     - bits
     - direction
     - layer
     - first and last pin (x)
   * - ``pclk``
     - 1
     - in
     - M5
     - 60.108
   * - ``presetn``
     - 1
     - in
     - M5
     - 60.684
   * - ``apb_psel``
     - 1
     - in
     - M5
     - 61.260
   * - ``apb_penable``
     - 1
     - in
     - M5
     - 61.836
   * - ``apb_pwrite``
     - 1
     - in
     - M5
     - 62.412
   * - ``apb_paddr``
     - 12
     - in
     - M5
     - 62.988 to 69.324
   * - ``apb_pwdata``
     - 32
     - in
     - M5
     - 69.900 to 87.756
   * - ``apb_prdata``
     - 32
     - out
     - M5
     - 88.332 to 106.188
   * - ``apb_pready``
     - 1
     - out
     - M5
     - 106.764
   * - ``apb_pslverr``
     - 1
     - out
     - M5
     - 107.340
   * - ``scan_en``
     - 1
     - in
     - M5
     - 107.916
   * - ``scan_mode``
     - 1
     - in
     - M5
     - 108.492
   * - ``scan_in``
     - 7
     - in
     - M5
     - 109.068 to 112.524
   * - ``scan_out``
     - 7
     - out
     - M5
     - 113.100 to 116.556

Pin files
~~~~~~~~~

``make handoff`` writes the full pin lists of the routed top to
``build/handoff/sdu_top/pins/``, after the same check. Each edge has one file
(``west.csv``, ``east.csv``, ``north.csv``, ``south.csv``) with one row per
pin, in the order given above:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``bus``
     - port name without the bit index
   * - ``bit``
     - bit index, empty for a one-bit port
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - metal layer of the pin
   * - ``x``, ``y``
     - centre of the pin in um, from the block's origin
   * - ``width``
     - size of the pin along the edge, in um
   * - ``depth``
     - size of the pin into the die, in um

``edges.csv`` lists, for each edge, the design, the file, the number of pins,
the two ends of the edge in the order of the rows (``from_x``, ``from_y``,
``to_x``, ``to_y``) and the die's width and height.

Clocks
------

``clk`` (900 MHz) enters on M4 at the middle of the west edge, and ``pclk``
(100 MHz, asynchronous to ``clk``) on M5 on the south edge. The top's clock tree
carries ``clk`` to its own 2,904 registers and to the clock pin of each
partition, where the partition's own tree continues. Each partition's timing
view gives the mean arrival at the partition's registers as its clock tree path,
so the tree builder reaches each clock pin early by that amount and the
partition's registers line up with the top's. The chip sees one insertion delay
for the whole block. ``pclk`` reaches only the 96
registers of the APB block in the south band.

Every port budget counts from the mean clock arrival at the top's registers,
not from the clock pin. The chip's clock tree must therefore deliver the edge
at ``clk`` earlier than at the neighbours' registers by that mean arrival for
the budgets to hold as stated. The timing views of the hand-off give each
clock's mean register arrival as its clock tree path, so a clock tree builder
that reads them balances the pin by it.

.. list-table:: ``clk`` arrival in the routed top (top-22), ps
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean arrival at the top's 2,904 ``clk`` registers
     - 248.5
     - 158.6
   * - earliest and latest of those registers
     - 235.8 and 266.9
     - 147.8 and 174.8
   * - spread
     - 31.1
     - 27.0
   * - arrival at the clock pins of the four slices
     - 73.0 to 82.7
     - 50.2 to 59.9
   * - arrival at the tracker's clock pin
     - 70.0
     - 49.3

top-22 is the routed top built on the partitions of slice-13 and tracker-10, whose own trees
add the following mean arrival at their registers, counted from their clock pins (sign-off's
figures of the partitions' whole runs). The SRAMs' clock gates are sinks of the slice's tree.

.. list-table:: Partition insertion, ps
   :header-rows: 1

   * - partition
     - SS
     - TT
     - FF
     - run
   * - ``sdu_slice``
     - 174.8
     - 129.1
     - 104.7
     - sign-off of slice-13
   * - ``sdu_tracker``
     - 177.6
     - 133.2
     - 109.6
     - sign-off of tracker-10

Sign-off holds the port registers of each level within 55.6 ps (5% of the
period) of that level's mean arrival. The SDC marks the mean by the register
whose arrival is nearest to it, given as ``-reference_pin`` of every port delay
(see Port budgets).

Port budgets
------------

The interface specification gives each group of ports an external delay, the
part of the cycle that the neighbour and the wire up to the pin may take. The
block meets its share at SS (0.63 V, 100 C) for setup and at FF for hold, both
with 5% on-chip variation (derate 0.95 early and 1.05 late, 0.90 and 1.10 on
the SRAMs). Sign-off checks both at SS, TT and FF. The clock uncertainty is
40 ps for setup and 8 ps for hold, and both are locked in the sign-off limits.

.. list-table:: Functional mode, ps
   :header-rows: 1

   * - ports
     - edge
     - clock
     - external delay, max
     - external delay, min
     - time inside the block
   * - ``cmt_*``, inputs and outputs
     - west
     - ``clk``
     - 450
     - 0
     - 621
   * - ``bankk_*``, inputs and outputs
     - east
     - ``clk``
     - 500
     - 0
     - 571
   * - ``l2_*``, inputs and outputs
     - north
     - ``clk``
     - 650
     - 0
     - 421
   * - ``apb_*``, inputs and outputs
     - south
     - ``pclk``
     - 5,000
     - 0
     - 4,960
   * - ``scan_out``, held low by ``scan_en``
     - south
     - ``clk``
     - 5,000
     - 0
     -
   * - ``rst_n``
     - west
     - none
     -
     -
     - at most 1,111 from the pin, no hold check
   * - ``presetn``
     - south
     - none
     -
     -
     - at most 10,000 from the pin, no hold check

The time inside is the period less the external delay and the setup
uncertainty. ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0 by case
analysis in this mode and are not timed. In shift mode both clocks run at
10 ns and every port has 5,000 ps outside the block, against ``pclk`` for the
APB ports and chain 1 and against ``clk`` for all others.

The budgets hold for inputs driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded
with 5 fF. The flow puts a buffer at every port, so an input pin drives one
buffer and an output pin is driven by one.

The written SDC
~~~~~~~~~~~~~~~

The constraints in ``constraints/`` find the register nearest the mean arrival
with a procedure of the sign-off command when they are read. The hand-off's
copies, ``sdu_top_func.sdc`` and ``sdu_top_shift.sdc``, are written out on the
routed layout with that register named, so that any timer reads them without
the procedure. Each port bit has its own line, with times in ps, for example
(``REGISTER`` stands for the register's instance name):

.. code-block:: text

   set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {REGISTER/CLK}] [get_ports {cmt_valid[0]}]
   set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {REGISTER/CLK}] [get_ports {cmt_valid[0]}]

Hold budgets
~~~~~~~~~~~~

Every minimum external delay is 0. An input may therefore change at the mean
clock arrival of the block's registers and no earlier, and the block keeps its
own paths from the pin long enough to meet hold from that time. An output keeps
its old value until at least 8 ps (the hold uncertainty) after the mean
arrival at FF. The neighbour's hold time, and any offset between its clock and
the block's mean, are left to the neighbour and the chip's clock tree.

The margins at the pins are small. The sign-off runs of release 3.0 met hold at
FF by 8.4 ps in the top (top-24), 6.0 ps in the tracker (tracker-12) and 6.8 ps in
the slice (slice-14), near the flow's 8 ps margin. Flat timing of the assembled
block is given in Flat timing of the hand-off (``flat/``). On slice-14, tracker-12
and top-24 it found 6.0 ps at worst, in release 1.1 (clean-03) 6.0 ps, and in
release 1.0 (flat-02) 7.2 ps. In flat-01, on slice-11, tracker-07 and top-17, the
commit inputs (``cmt_addr[29]``) had 1.8 ps, because the mean also counts the
partitions' registers.

Resets and power-on
-------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pins. Each is synchronized in its own
domain by two stages, so both edges of a reset follow the pin by two cycles of
that domain's clock, and the clock must run during a reset. The top and every
partition leave reset in the same cycle, five ``clk`` edges after ``rst_n``
rises. The ports may still carry transfers for up to eight ``clk`` cycles after
``rst_n`` falls.

The interface specification (section Resets) requires:

* At power-on, both resets are asserted together.
* ``rst_n`` stays low until ``presetn`` has been low for four ``pclk`` cycles
  with ``pclk`` running. The ``clk`` domain takes its limits from the ``pclk``
  domain, whose registers hold random values until the APB reset has reached
  them, so a core that leaves reset earlier can take a false limit transfer.
* ``rst_n`` stays low for at least eight ``clk`` cycles and four ``pclk``
  cycles, and ``presetn`` for at least four ``pclk`` cycles, with both clocks
  running.
* While ``rst_n`` is low, this core's agent in the mesh stop is in reset too,
  and nothing crosses the L2 port (section L2 port, rule 4). The chip must
  therefore reset the agent with ``rst_n``.

After ``rst_n`` rises, ``cmt_sdu_ready`` rises once the block is out of reset,
its limits have arrived from the ``pclk`` domain and ``cmt_core_ready`` has
been seen high, and ``l2_sdu_ready`` rises once the block is out of reset. A
written limit takes effect in the ``clk`` domain within 40 ``pclk`` cycles, and
the first APB access after ``presetn`` rises may take wait states. Either reset
can also be asserted alone, with the behaviour given in the interface
specification, section Resets.

In ``scan_mode`` both pin resets bypass their synchronizers. In functional mode
neither reset pin has an input delay. Each path from the pin is bounded to one
period of its clock, so the chip may drive them from any source that meets the
rules above.

Flow control at the ports
-------------------------

Every ready signal is a registered level, and every credit is a one-cycle bit
that returns one credit. The interface specification gives the full rules in
its sections Commit port, L1D bank ports and L2 port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - port
     - flow control
     - start after reset
     - rule
   * - commit slots
     - 16 slot credits, returned on ``cmt_credit``, at most two per cycle
     - The core holds no credit. The block returns 16 credits, two in each of
       the eight cycles after the one in which ``cmt_sdu_ready`` rises.
     - Each valid slot costs one credit. A slot without a credit is dropped
       and sets ``ERROR.commit_overflow``.
   * - ``cmt_core_ready``, ``cmt_sdu_ready``
     - ready levels
     - ``cmt_sdu_ready`` is low in reset.
     - The block raises ``cmt_sdu_ready`` only after it has seen
       ``cmt_core_ready`` high.
   * - bank beats
     - ``bankk_ready`` from the bank
     - No beat is sent during a reset.
     - The bank lowers ``ready`` while it still has room for two beats. The
       block sends at most two beats after the cycle in which ``ready`` is
       first seen low at the pin, and none after that until it is high again.
       A beat with ``valid`` high is always accepted.
   * - L2 requests, per lane
     - credits on ``l2_req_credit``
     - Each lane holds no credit. The agent returns its initial credits only
       after it has seen ``l2_sdu_ready`` high.
     - The block sends requests only after it has seen ``l2_agent_ready`` high.
       A lane holds at most 15 credits, and a credit beyond 15 is dropped and
       sets ``ERROR.credit_overflow``.
   * - L2 acknowledgments
     - none
     -
     - Two acknowledgments are accepted in every cycle.
   * - L2 probes, per lane
     - four probe credits, on ``l2_prb_credit``
     - Each lane holds no credit. After ``l2_agent_ready`` is seen high, the
       block returns the four credits of each lane in four consecutive cycles,
       one per lane in each.
     - A lane's credit is returned in the cycle in which a probe of that lane
       is answered. A lane returns at most one credit per cycle, so the credit
       of a response that falls in one of the four initial cycles follows in
       the first later cycle in which the lane answers no probe. A probe
       without a credit is dropped and
       sets ``ERROR.probe_overflow``.

The 16 commit credits cover a round trip of six cycles at two slots per cycle
with four slots to spare, provided that the core registers its credit input and
its slot outputs (specification, section Credits). The L2 must also keep the
four rules of the interface specification, section L2 port.

Scan
----

The block has seven chains. Chains 0 and 1 hold the top's own registers and the
other five each hold one partition. Each partition's chain is its own, built in
the partition and connected through the top.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - pins
     - clock
     - registers
     - length
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - the top's ``clk`` registers
     - 2,904
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``pclk``
     - the top's ``pclk`` registers
     - 96
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - ``u_tracker``
     - 4,391 (4,052 in releases 1.1 to 2.1, 3,997 in 1.0)
   * - 3 to 6
     - ``scan_in[3]`` to ``scan_in[6]``, ``scan_out[3]`` to ``scan_out[6]``
     - ``clk``
     - ``u_slice0`` to ``u_slice3``
     - 7,143 each

The scan flop has only an inverted output, so a chain of odd length (chains 2
to 6) delivers its pattern inverted at ``scan_out``, and a chain of even length
(chain 2 in releases 1.1 to 2.1) delivers it true. ``make scan`` shifted every
chain at its full length through the routed netlists of slice-14, tracker-12 and
top-24 in the working checkout. Shift runs at 10 ns in every grade.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 1.111 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)

``scan_mode`` opens the clock gates and gives the pins control of the resets
and synchronizers. In ``func`` the scan outputs are held low by ``scan_en``.

Metal-only ECOs
---------------

Every level holds spare cells in its base layers, as in release 2.1, so that a
late functional fix of a few to some tens of gates can be made in the metal and
via layers alone, without new base-layer masks. Each level's hand-off holds its
spare list, ``<level>_spares.tsv``, with the instance, cell, lower-left corner
in um, orientation, cluster and kind of every spare. A cluster holds a
``TIELOx1`` and spares of eight kinds (``INVx2``, ``BUFx4f``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2`` and the scan flop
``SDFHx1``, which has only an inverted output). Regular clusters hold RVT cells
and dense clusters, over logic whose setup slack at SS was under 80 ps in the
level's routed layout before the spares, SLVT cells. Every input of a spare is
on its cluster's tie net and every output is open. The mix, the reach and how
it is derived are given in the specification, Spare cells.

.. list-table:: Spares of release 3.0 (``make spares`` on slice-14, tracker-12 and top-24)
   :header-rows: 1

   * - level
     - regular clusters
     - dense clusters
     - spares
     - spare flops
     - reach of every kind
   * - ``sdu_slice``, in each of the four placements
     - 15
     - 110
     - 1,060
     - 125
     - 20 um, and 5 um from the logic under 80 ps
   * - ``sdu_tracker``
     - 0
     - 359
     - 2,872
     - 359
     - 20 um, and 5 um from the logic under 80 ps for ``inv`` only (5.32 to
       8.53 um for the other seven kinds)
   * - ``sdu_top``
     - 71
     - 14
     - 964
     - 85
     - 20 um, and 5 um from the logic under 80 ps, but for the spare flops
       in the east strip beside the bank ports (up to 24.96 um)

The slice's spares are those of release 2.1, whose spares at every level are
given in the specification, Spare cells. The tracker's and the top's misses
stand open with their figures.

A change is made and judged as a change set in ``eco/NAME``: the level it
changes (``level``), the RTL patch (``rtl.patch``), the test patch with its
new testbench case (``test.patch``), the design description's patch that adds
the case's run (``design.patch``, and ``run`` with its name), the netlist
edits that map the change onto named spares (``edits.tcl``, hand-written or
generated from ``change.json`` by ``flow/eco_edits.py``) and the change set's
sign-off configuration (``signoff.toml``). The edits use five commands:
``eco_use`` takes a spare of a stated kind, ``eco_net`` makes a net,
``eco_disconnect`` and ``eco_connect`` move pins, and ``eco_tie`` ties an
input that the change does not need back to the spare's tie net.
``make eco-metal ECO=NAME`` applies the patches to a copy of the tree,
synthesizes the patched RTL for sign-off's equivalence, and runs the stage on
the level's routed database of the release. The stage stops with a plain
message on a spare that is absent, already used, of another kind, left with an
open input, or farther than 20 um from the nearest cell of the design that it
joins. It adds, removes, moves and resizes no cell, fill and taps included, and
adds no buffer, routes the changed nets again, and writes the level's GDS, DEF,
netlist, abstract and timing views with a report of the spares and wire that it
used, the layers that its wires take and the slack before and after.

A change set's sign-off configuration includes the level's locked ``_900``
limits and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the release's routed DEF, and its ``equiv`` and ``rtl``
checks compare the ECO netlist with the patched RTL. The wires that an ECO
changes run on M2 to M6 in a partition and M2 to M7 at the top, with the vias
between them and the V1 vias to the cells' M1 pins. The cells and every layer
up to M1 stay, which sign-off's ``base_layers`` keep shows. A change in the
slice is made once in the slice master, so all four placements take it with
the one new slice GDS, and the top is timed flat with the changed slice. A fix
that needs more spares than lie within reach, or that cannot meet timing
without a base-layer change, is reported as such and not forced through.

The change sets in ``eco/`` (``slice_stream`` and ``top_ready``) are the two
rehearsals of release 2.1. Their patches and edits are made on 2.1's sources
and layouts, so ``make rehearsals`` runs them only in a checkout of commit
2a3638d and stops in any other.

Power
-----

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Each has
eight pin shapes on M9, 1.6 um wide, running from y = 1.071 to 352.629 um at a
pitch of 21.6 um. Under them the top's grid runs M8 stripes of the same width
and pitch, M7 straps of 0.544 um at 10.8 um, and M5 and M6 straps and M1 and M2
rails for its own cells. The M7 straps join the partitions' M6 supply pins.

.. list-table:: Supply pins of the routed top (top-22, as in top-20 of 1.0)
   :header-rows: 1

   * - net
     - layer
     - shapes
     - centres (x, um)
   * - ``VSS``
     - M9
     - 8
     - 5.08 + 21.6 *n*, *n* = 0 to 7
   * - ``VDD``
     - M9
     - 8
     - 8.28 + 21.6 *n*, *n* = 0 to 7

The specification limits static IR drop to 3% per rail and shares it between
the levels, 2% for the top's grid and 1% inside each partition (12.6 mV and
6.3 mV at 0.63 V). The top's limit in its sign-off limits is 2%. Each analysis
takes the supply as ideal at its level's pins, the top's at the eight M9 shapes
of each net. The specification therefore leaves no share of the 3% to the
chip's grid up to those pins.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - limit
     - measured, 2.0 at 900 MHz
     - 1.1 at 800 MHz
     - run
   * - top
     - 2%
     - 0.89% (VDD), 0.87% (VSS)
     - 1.77%
     - top-22 in clean-04
   * - slice
     - 1%
     - 0.42% (VSS), 0.40% (VDD)
     - 0.65%
     - slice-13 in clean-04
   * - tracker
     - 1%
     - 0.23% (VDD), 0.18% (VSS)
     - 0.20%
     - tracker-10 in clean-04

Added at their worst points, the drops of top-22 and slice-13 come to 1.31%, so a drop
of up to 1.69% in the chip's grid up to the M9 pins still keeps every cell within 3%
(0.58% in 1.1). Sign-off of top-22 in the release build clean-04 estimates the block's
power at 76.1 mW with the activity of the sustained workload at 1.111 ns (each slice
16.93 mW, the tracker 3.67 mW, the top's own cells 4.7 mW), against 142.4 mW in 1.1 at
1.25 ns. Each SRAM port's clock is gated by its enable, and the SRAM models' clock-pin
energy (1.345 pJ an edge) was most of 1.1's power. Run at 900 MHz with the clocks ungated,
1.1's layouts drew 156.0 mW, with the top's drop estimated at 1.94% (run grade-01). In a
workload that reads or writes every SRAM port in every cycle, the block's power would
approach that figure again.

Blockages and shared routing
----------------------------

The abstract of the block is written from its routed layout. Its metal on each
layer from M1 to M9 stands as obstruction, with shapes that lie close together
merged, and the pins as pin shapes. It declares no halo. Tracks between the
block's M8 and M9 supply pairs are open in the abstract, but sign-off judged the
block with nothing of the chip routed over it.

Inside the block, the partitions are placed with a halo of 0.54 um to the east
and west and 1.08 um to the north and south. A partition's abstract closes M1 to
M5 over the whole partition and M6 except in bands left to the top. The bands
repeat every 6.144 um from 1.408 um above the partition's south edge. Each is
2.048 um wide at least, and is widened on the 0.064 um M6 pitch until the bands
cover a third of the partition's height. The top's east-west crossings run on
M6 in these bands.

.. list-table:: M6 bands of the partitions
   :header-rows: 1

   * - partition
     - bands
     - tracks each
     - free M6 tracks
     - run
   * - slice
     - 10
     - 34
     - 340 of 1,013 (33.6%)
     - slice-14
   * - tracker
     - 6
     - 33
     - 198 of 591 (33.5%)
     - tracker-12

No partition M6 shape lies inside a band, and the nearest lies 0.096 um from
one (``make targets`` on slice-14 and tracker-12). The targets check does not
test whether the top's own M6 over a partition stays inside the bands.

What the results rest on
------------------------

The block's results carry these limits:

* The SRAM (``fakeregfile_64x64``) has a typical timing view only. Sign-off
  derates it by 10% at every corner, and every figure that rests on its timing
  is an estimate. This covers the paths through the store-data and line-buffer
  reads, the slices' worst setup paths among them.
* Sign-off knows the SRAM's power only from its Liberty view and the 1.5 mW
  per macro of the slice's limits, so the power and the IR drop are estimates.
  The activity comes from a run without cell delays, and glitch power is left
  out.
* The kit has no layout for the SRAM. It has none in the GDS of the slice and
  the top, and DRC and LVS took it as its LEF pins.
* The top is timed, routed and checked on the partitions' abstracts and timing
  views. Its LVS traces the partitions to their pins and not inside, and each
  partition is checked in its own sign-off. Flat timing across the levels
  was run on slice-14, tracker-12 and top-24 in the working checkout.
* The DRC deck ran on a sample of windows, which the run draws at random. Markers in the rules that stock blocks also
  break are not judged.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins, and no device was extracted.
* The kit has no antenna rules, so no antenna check was made.
* The IR drop is static, with each supply ideal at its level's pins.
* One set of RC rules serves every corner, so the parasitics at SS, TT and FF
  are the same.
* Equivalence and the comparison with the RTL hold ``scan_en`` and
  ``scan_mode`` at 0 and leave ``scan_out`` out. Only ``func`` and ``shift``
  are constrained, and no capture cycle (``scan_mode`` high, ``scan_en`` low)
  is timed or simulated.
* Hold at FF is met by no more than about the flow's 8 ps margin at every
  level (6.8 ps in slice-14, 6.0 ps in tracker-12, 8.4 ps in top-24).
* The bound of 55.6 ps on the clock offset between levels is the project's
  own, since the specification gives none.
* The power counts each SRAM port's clock only in the cycles in which the
  sustained workload reads or writes it, through the gates inside the block.

Hand-off files
--------------

``make handoff`` writes the views of every level to ``build/handoff/``. The
parasitics come from sign-off's extraction of each level, and the constraints
are written out on the routed layout. The chip needs the files of
``sdu_top``, and the partitions' files serve a rerun of the top or a check
inside it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``LEVEL/LEVEL.gds``
     - layout of the routed level. The top's holds the partitions' layout,
       and the SRAMs have none.
   * - ``LEVEL/LEVEL.lef``
     - abstract
   * - ``LEVEL/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views at SS, TT and FF, with each clock's mean register
       arrival as its clock tree path
   * - ``LEVEL/LEVEL.v``
     - netlist of the routed level
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics from sign-off's extraction
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - constraints of each mode, with every port delay given against its
       reference register. A partition's constraints are its budgets.
   * - ``sdu_top/pins/``
     - the top's pins, one file per edge and ``edges.csv`` (see Pin files)
   * - ``flat/``
     - flat timing of the assembled block in both modes at SS and FF on the
       same netlists and parasitics, with ``summary.txt`` and the partition
       port table ``ports.rst``
   * - ``budgets.rst``
     - the partition port budgets

``LEVEL`` is ``sdu_top``, ``sdu_slice`` or ``sdu_tracker``. In release 1.0, built alone
from a fresh checkout, ``make handoff`` took 40 minutes and wrote the same files as the
release build, but for the dates in the GDS and SPEF headers (run clean-02). Release 2.0's
hand-off was built by its release build clean-04 only. Release 3.0's, built alone in the
clone of its release build clean-06, took 12 minutes and wrote the same 71 files as the
release build, but for the dates in the SPEF headers and the input paths and run times in
the flat summaries. The flat timing
reports and their checks are described in Flat timing, and the budgets in Partition port
budgets.

Hand-off files that differ from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For release 2.1, ``make handoff-changes`` compares the hand-off with the manifest of
2.0's (``runs/handoff-2.0.sha256``, from the hand-off of 2.0's release build clean-04).
The hand-off of 2.1 from its release build clean-05, from the parasitics of the release
runs, has 8 files the same as 2.0's, 60 that differ and 3 new ones, as did the hand-off that
``make handoff`` alone built from sign-off's extraction in the same build. The list of
release 3.0 comes from ``make handoff-changes`` in its release build, against the same
manifest of 2.0, in ``build/handoff-changes.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - files
     - state
     - why
   * - ``<level>/<level>_spares.tsv``
     - new
     - the spare list of each level
   * - ``sdu_top/pins/``
     - same
     - the top's pins and pin orders are 1.1's and 2.0's
   * - ``<level>/<level>.gds``, ``.v``, ``_*.spef``, ``_*.lib``
     - differs
     - the spares and their tie nets, and the wires that the router moved to reach them;
       every cell of 2.0 keeps its master and place
   * - ``<level>/<level>.lef``
     - differs
     - pins are 2.0's (``flow/compare_abstract.py``), and so are the partitions'
       routing obstructions; the top's obstructions differ in 616 shapes on M3, 90 on
       M4 and 4 on M5, where its tie nets and the wires moved for them run, and M1, M2,
       M6 and M7 are unchanged; the implant layers follow the new spares
   * - ``<level>/<level>_func.sdc``, ``_shift.sdc``
     - differs
     - every delay, drive and load is 2.0's; each is given against a reference register
       whose clock arrival is nearest the mean, which the rerouted wires changed
   * - ``flat/``
     - differs
     - flat timing of the layouts with spares
   * - ``budgets.rst``
     - differs
     - its flat port table was generated again from clean-04 after 2.0's release commit

Hand-off files that differ from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-changes`` compares every file of 2.0's hand-off with the manifest of 1.1's
(``runs/handoff-1.1.sha256``, SHA-256 sums from the hand-off of 1.1's release build
clean-03) with ``flow/handoff_diff.py``, and writes the list to
``build/handoff-changes.txt``. In the release build clean-04, 8 files are the same byte for
byte and 60 differ; none is new or gone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - files
     - state
     - why
   * - ``sdu_top/pins/``
     - same
     - the top's pins and pin orders are 1.1's
   * - ``sdu_top/sdu_top.lef``
     - differs
     - the pins and the outline are 1.1's (``make grade-interface``); the obstructions on
       M1 to M7 follow the top's new routing
   * - ``sdu_top/sdu_top_func.sdc``, ``sdu_top/sdu_top_shift.sdc``
     - differs
     - the port delays, drives and loads are 1.1's; each is given against a reference
       register of the new layout, and ``clk`` has 1.111 ns in ``func``
   * - ``sdu_top/sdu_top.gds``, ``.v``, ``_*.lib``, ``_*.spef``
     - differs
     - every level was laid out again for 1.111 ns
   * - every file of ``sdu_slice/`` and ``sdu_tracker/``
     - differs
     - synthesized and laid out again for 1.111 ns, the slice with the SRAM port clock
       gates; pins and outlines are 1.1's, the budgets derived again (671 ps between levels)
   * - ``flat/``
     - differs
     - flat timing of the new assembly at 1.111 ns
   * - ``budgets.rst``
     - differs
     - the budgets derived again at 1.111 ns
   * - ``sdu_slice.done``, ``sdu_tracker.done``, ``sdu_top.done``
     - same
     - empty stage markers

With release 2.0, no neighbour of the block redoes its layout or its timing, because the
top's abstract pins, pin files and external delays are 1.1's. The chip takes 2.0's timing
views at 900 MHz, its lower power and the scan chain lengths of 1.1.
