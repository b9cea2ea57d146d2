top-10 to top-17: the top routed on the routed partitions
=========================================================

These runs take the top from its netlist to GDS on the abstracts, timing views and GDS of
the routed slice and tracker (slice-11, tracker-07). Each takes about eight minutes on four
cores from the floorplan to the GDS. The partition views are written from each routed
partition, one corner a session, from constraints without the driving cells.

top-10: no access to 29 partition pins
--------------------------------------

Global routing stopped on pin access (``DRT-0073``): 29 partition pins, five in each
slice and nine in the tracker, had no access point. Each lay within 0.06 um of an M5
supply strap whose edge-row vias reach 23 nm past the partition. The partitions' pin plan
now keeps pins clear of the strap pairs (slice-11, tracker-07).

top-11: the bank buses through the channels
-------------------------------------------

Global routing then overflowed along the east edge, 5,110 tracks over 115% and the worst
gcell at 172%:

.. code-block:: text

   [WARNING GRT-1285] 636 nets must cross the edge of the area from (173.3, 10.8) to (176.6, 74.1) um,
   but at these settings the router counts 471 tracks across it, so the route can't finish.

The guide of ``bank1_data[5]`` began at a cell in the channel below slice 1, 22 um from its
pins. Before the tree, the slices' views carry their clock insertion in every arc, so the
bank outputs looked late, and placement repair rebuffered them in the only rows it had,
the channels. The bank nets were then held untouched as the straight stubs of the plan,
and the top's own flow constraints time the scan outputs in shift mode only. The top
routed with no router markers left (27 after the first pass).

top-12: every port buffered
---------------------------

Sign-off, limited to timing, electrical and clock checks, passed every slack item and
failed two electrical ones:

.. code-block:: text

   fail port_buffers: 1417 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   fail slew/func/SS: 14 pins over; worst wire8689/A 0.4069 ns (at most 0.32), u_tracker/retired[0] 0.4069 ns

The top's core now reaches to 0.54 um of the die east of the slices and north of the
tracker, the partitions' east halo is 0.54 um, and the flow buffers every port. The 1,324
bank buffers stand in the rows between the slices' pins and the die pins. The tracker's
``retired[]`` outputs were repeated inside the tracker (tracker-07).

top-13 and top-14: the partitions' clock pins
---------------------------------------------

The tree builder balances the top's registers against each partition's latest internal
insertion, 266 ps at SS in the slice's view against a mean of 198 ps at its port
registers. The slices' port registers then ran about 70 ps ahead of the top's, and the
repair after the tree added 1,078 hold buffers and the one at global route 4,037. The top
now delays each partition clock pin with buffer stages until the partition's mean
port-register arrival from its own sign-off run meets the mean of the top's registers
(348 ps at SS):

.. code-block:: text

   [INFO FLW-0961] u_slice0/clk: 3 delay stages, 151.5 ps against 149.7 ps for a top register mean of 347.7 ps
   [INFO FLW-0961] u_tracker/clk: 1 delay stages, 175.7 ps against 169.7 ps for a top register mean of 347.7 ps

With the tracker's outputs repeated, every electrical item passed. One hold item failed in
shift mode, ``scan_in[0]`` to the first register of chain 0 by 10.0 ps at FF.

top-15 to top-17: the chain inputs and outputs
----------------------------------------------

The flow had kept the func constraints' case analysis on ``scan_in`` after the tree, so no
chain input was timed or repaired. The top's flow constraints now free it and give the
chain inputs their shift-mode hold budget. The clock delay buffers were also named apart
from their nets, since the netlist reader of sign-off refused a cell and a wire of one
name.

The first whole sign-off of the top (top-16) then failed two checks. Structure found
``scan_out[0]`` with two drivers: the stitching had moved ``scan_out[0]`` off the shared
constant net that bore its name, and the netlist writer then wrote that net as the port.
The stitching now moves every other port off such a net instead (top-17). Structure also
listed 33 unread inputs, which the interface specification leaves unused (address bits
2:0 of each commit lane, APB address bits 1:0 and write data bits 31:7), now listed
with their reasons. Crossings found the APB write register under the name that the
netlist keeps (``write_value``, of which ``access_data`` is the low half), and the scan
bypass of the core reset synchronizer reaching ``u_reset.core_stage_n``, which
functional mode holds on the synchronized reset. Both are listed, and the shift-mode reset
entry, which matched nothing since sign-off does not search shift mode, was dropped.
Every other check passed in top-16, slack included (setup 184.9 ps at SS, hold 4.0 ps).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS after placement (ps)
     - hold after placement (ps)
     - global route
     - flow's final setup (ps)
     - router markers
   * - top-10
     - 66.3
     - -6.6
     - stopped, no pin access
     -
     -
   * - top-11
     - 131.3
     - -6.6
     - overflow, 172% at worst
     -
     -
   * - top-12
     - 132.5
     - -6.6
     - met
     - 128.9
     - 0
   * - top-13
     - 106.4
     - 20.5
     - met
     - 120.7
     - 0
   * - top-14
     - 196.1
     - 20.4
     - met
     - 165.7
     - 0
   * - top-16
     - 196.1
     - 20.4
     - met
     - 173.5
     - 0
   * - top-17
     - 196.1
     - 20.4
     - met
     - 176.6
     - 0

A whole sign-off run of top-17 (every check, with ``--record``) gives SIGNOFF PASS, with
the levels check finding the slice's and the tracker's own runs passed on the same GDS:

.. code-block:: text

   pass setup/func/SS | 0.18447 ns, u_registers.g_counter[0].count[2]$_DFFE_PP_/QN to u_registers.g_counter[0].count[31]$_DFFE_PP_/D
   pass hold/func/FF | 0.006715 ns, u_commit.cmt_sdu_ready$_DFF_P_/QN to u_steer.g_slice[2].data[43]$_DFF_P_/SI
   pass port_skew/func/SS/clk | 0.011672 ns (at most 0.0625), u_commit.lane_data[1][30]$_DFF_P_/CLK at 0.3465, mean 0.3349
   pass drop/VDD | 1.7719 % (at most 2), 12.4 mV at u_slice2 (93.015, 118.371)
   pass levels/sdu_slice | build/signoff/sdu_slice/report.json says PASS
   SIGNOFF PASS sdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck ran on 130 of the top's 648 windows, which the run draws at random, and the
static drop is taken with each supply fed at its eight M9 pin shapes. Fast-corner hold is
met by 6.7 ps, within the flow's margin of 8 ps. The top carries 19,630 cells, of which
about 5,000 are hold buffers, against 7,081 after synthesis: the top's own registers
spread over about 120 ps of clock arrival along the 350 um west strip, and the hold
repair of the scan links and of the commit inputs pays for it. The figures of this run are
in ``runs/signoff.csv``.

