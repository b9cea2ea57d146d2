Partition port budgets
======================

Every partition port is registered inside its partition, and the top connects
the partitions with wires and repeaters of its own. A path that crosses a
partition boundary therefore starts at a register in one partition, leaves it
through a port, runs over a top wire and ends at a register in another
partition or in the top. Each partition is closed on its own against the
budgets below, so that every such path closes at 1.111 ns, the period of the
900 MHz grade, when the levels are assembled. The same budgets hold for all
four slices, since they are derived for the longest top wire. The 800 MHz
grade of release 1.1 used the same derivation at 1.25 ns, with 755 ps where
this grade has 671 ps.

Budgets count from the mean clock arrival at the partition's registers, as the
top-level port budgets do. The top's clock tree delivers ``clk`` to the
partitions' clock pins so that their registers and the top's registers line
up, and a budget then needs no allowance for insertion delay.

Core clock
----------

A path between two partitions has 1111 ps less the setup uncertainty of 40
ps, which leaves 1071 ps. The longest top wire between two partitions runs
straight down from the tracker's south edge to slice 3's north edge, about
238 um on the outline of placed-08. With ``BUFx4_ASAP7_75t_R`` repeaters about
80 um apart on M7 (12.5 ohm and 0.147 fF per um), one stage drives about 12 fF
of wire in some 55 ps at the slow corner and adds about 6 ps of wire delay, so
the three stages take about 180 ps. This estimate, made before routing, set the
budget, which allows 271 ps for the wire to cover detours, the crowded M6
crossings and the 5% derate (300 ps at 1.25 ns). The routed paths between
partitions are timed in the section Flat slack.

The remaining 800 ps are split evenly, 400 ps inside each partition. A
partition output is then given an output delay of the wire and the far
partition's share, 271 + 400 = 671 ps, and a partition input an input delay of
the near partition's share and the wire, 400 + 271 = 671 ps. The two shares
and the wire add up to 1071 ps exactly.

A registered port needs about 200 ps of its 400 ps (estimate): a
clock-to-output of about 110 ps for ``DFFHQNx2`` at the slow corner, 50 ps for
the port buffer, local wire, and up to 30 ps between the port register's clock
and the mean arrival. The rest is margin for placement and for hold buffers at
the inputs.

Ports between a partition and the top's own logic use the same budget. On the
top's side such a path has the wire share and the far partition's share
together, 671 ps, for its wire and logic. These wires can be longer than the
longest one between partitions: the tracker's ``retired``, ``stall_pending``,
``error`` and ``lim_pending`` pins sit on its west edge near the north end of
the die, and a register of the top placed in the south band lies about 330 um
away. The top times these paths in its own layout. Before routing, top-09 met
every top path with 141.1 ps on placed wires and 119.2 ps on global routes, and
the routed paths are given in the section Flat slack.

Pin-facing ports
----------------

The slices' bank ports and the tracker's L2 ports reach the top's pins through
short stubs across the edge channel. The specification gives these pins 500 ps
(``bankk_``) and 650 ps (``l2_``) outside the unit. The stub and the top's
port buffer are allowed 50 ps, so the partition budgets are 550 ps for the bank
port and 700 ps for the L2 port, as at 1.25 ns, since the external delays
stay as the specification gives them. Inside the partition 521 ps and 371 ps
remain, where 1.1 had 660 and 510 ps, so the tracker's L2 request outputs
carry the tightest budget of the grade.

Shift mode
----------

In shift mode ``clk`` runs at 10 ns and every top pin has 5 ns outside the
unit. Every partition port gets that budget plus the longest top wire, 5300
ps. A scan path from a top pin through a partition then closes exactly, and a
path between two partitions closes with 340 ps to spare (4660 + 300 + 4660 =
9620 ps against 9960 ps).

``scan_en`` and ``scan_mode`` are held by case analysis in both modes, low in
``func`` and high in ``shift``, and have no budget.

Hold, drive and load
--------------------

Every minimum input and output delay is 0 ps. Each partition thus meets hold
from its input ports to its registers on its own, without credit for the
clock-to-output and wire delay of its neighbour.

Inputs are driven by ``BUFx4_ASAP7_75t_R``, the top's repeater. Outputs drive
10 fF, a stub of up to 60 um of M7 to the first repeater of the top and its
input pin.

Budget table
------------

Budgets are in ps for ``func``. The slack of each port in flat timing of the
assembled design is in the section Flat slack.

.. list-table::
   :header-rows: 1
   :widths: 38 11 10 9 9 23

   * - ports
     - partition
     - peer
     - input
     - output
     - derivation
   * - ``rst_n``, ``st_valid``, ``st_close``, ``st_epoch``, ``st_addr``,
       ``st_data``, ``st_mask``, ``lim_sq``
     - slice
     - top
     - 671
     -
     - longest top wire
   * - ``st_credit``, ``stall_sq``
     - slice
     - top
     -
     - 671
     - longest top wire
   * - ``req_valid``, ``req_close``, ``req_epoch``, ``req_buffer``,
       ``req_line``, ``done_valid``, ``done_buffer``, ``drained``
     - slice
     - tracker
     -
     - 671
     - longest top wire
   * - ``req_credit``, ``grant_valid``, ``grant_buffer``, ``grant_way``,
       ``revoke_mask``, ``hold_mask``, ``released``
     - slice
     - tracker
     - 671
     -
     - longest top wire
   * - ``bank_valid``, ``bank_set``, ``bank_way``, ``bank_half``,
       ``bank_data``, ``bank_be``, ``bank_par``
     - slice
     - pins
     -
     - 550
     - pin budget 500 and stub 50
   * - ``bank_ready``
     - slice
     - pins
     - 550
     -
     - pin budget 500 and stub 50
   * - ``scan_in``, ``scan_out``
     - slice
     - top
     - 671
     - 671
     - longest top wire
   * - ``req_valid``, ``req_close``, ``req_epoch``, ``req_buffer``,
       ``req_line``, ``done_valid``, ``done_buffer``, ``drained``
     - tracker
     - slices
     - 671
     -
     - longest top wire
   * - ``req_credit``, ``grant_valid``, ``grant_buffer``, ``grant_way``,
       ``revoke_mask``, ``hold_mask``, ``released``
     - tracker
     - slices
     -
     - 671
     - longest top wire
   * - ``rst_n``, ``lim_pending``
     - tracker
     - top
     - 671
     -
     - longest top wire
   * - ``retired``, ``stall_pending``, ``error``
     - tracker
     - top
     -
     - 671
     - longest top wire
   * - ``l2_req_credit``, ``l2_ack_valid``, ``l2_ack_id``, ``l2_ack_way``,
       ``l2_prb_valid``, ``l2_prb_line``, ``l2_agent_ready``
     - tracker
     - pins
     - 700
     -
     - pin budget 650 and stub 50
   * - ``l2_req_valid``, ``l2_req_id``, ``l2_req_line``, ``l2_prb_credit``,
       ``l2_prs_valid``, ``l2_sdu_ready``
     - tracker
     - pins
     -
     - 700
     - pin budget 650 and stub 50
   * - ``scan_in``, ``scan_out``
     - tracker
     - top
     - 671
     - 671
     - longest top wire
   * - ``scan_en``, ``scan_mode``
     - both
     - top
     -
     -
     - held in both modes

The constraint files of the partitions hold exactly these figures, and their
sign-off configurations hold the same figures as limits, so that a constraint
that drifts from this table fails sign-off.

Flat slack
----------

Flat timing (see Flat timing) times the assembled design from the final
netlists and extracted parasitics of all levels. The table below gives, for
every port bus of every partition instance, the budget from the partition's
sign-off configuration and the worst slack of the flat paths through any bit of
the port: setup at SS and hold at FF, both in ``func``. A port meets its budget
in the assembled design when both slacks are at least zero. ``scan_en`` and
``scan_mode`` are held by case analysis, and ``scan_in`` and ``scan_out`` carry
no path in ``func``, so these four are not timed there. ``clk`` is a clock pin,
and its alignment is given in Flat timing.

The table is generated by ``flow/port_table.py`` (``make flat-ports``) from the
``func`` sessions of the flat timing of the release build clean-04 of release 2.0, which
linked slice-13, tracker-10 and top-22 at 1.111 ns, and is not edited by hand. The
hand-off of that build holds the same table. Of its 190 rows, 165 are timed ports, and
every one of them meets its budget. The other rows are the 20 scan ports and the five clock
pins.

.. list-table::
   :header-rows: 1

   * - least slack through a port
     - ps
     - port
   * - setup, any port
     - 86.7
     - ``l2_req_line[22]`` of the tracker, to its top pin
   * - setup, to the top's logic
     - 87.6
     - ``retired[2]`` of the tracker
   * - setup, between two partitions
     - 171.6
     - ``revoke_mask[5]`` from the tracker to slice 3 (the release mask ``released``:
       187.8)
   * - hold, any port
     - 19.3
     - ``bank_ready`` of slice 2, from its top pin

.. include:: flat_ports.inc
