tracker-07: pins clear of the M5 straps, outputs repeated, and the first whole sign-off
=======================================================================================

The tracker was laid out again twice from its netlist, in about four minutes each.

The first pass moved the south and north pins that lay within 0.1 um of an M5 strap pair
of the tracker, since nine of them had no access point from the top (slice-11 gives the
cause). Placement met setup by 67.0 ps and hold by 16.2 ps.

The top's sign-off on that layout then found the tracker's ``retired[]`` outputs over the
slew limit at the top:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst wire8689/A 0.4069 ns (at most 0.32), u_tracker/retired[0] 0.4069 ns (at most 0.32)

The output buffer of ``retired[0]`` stood at x = 136.7 um, next to the epoch logic, and
its 137 um wire to the pin on the west edge carried 34 fF. The tracker met its own 0.32 ns
limit with the 10 fF load of its budget, but its timing view carries that wire as a lump
and gave the top 0.30 ns at the pin before any load of its own. The tracker's constraints
now hold every output to a 150 ps edge, so the flow repeats long output wires inside the
tracker. The view's ``retired[0]`` pin went from 34.1 fF to 5.9 fF, and its transition at
the smallest load from 300 ps to 32 ps. Placement met setup by 61.0 ps and hold by
15.6 ps, and the routed layout by 55.5 ps in the flow's own final report.

A whole sign-off run (every check, with ``--record``) gives SIGNOFF PASS:

.. code-block:: text

   pass setup/func/SS | 0.06573 ns, g_bank[3].u_bank.g_entry[1].entry_line_q[1]$_DFF_P_/QN to u_allocate.free_q[5]$_SDFF_PP1_/D
   pass hold/func/FF | 0.008158 ns, g_port[1].u_port.g_slot[1].line_q[12]$_DFF_P_/QN to g_port[1].u_port.g_slot[2].line_q[12]$_DFF_P_/SI
   pass slew/func/SS | 0 pins over; worst revoke_mask[36] 0.09021 ns (at most 0.15)
   pass port_skew/func/SS/clk | 0.008238 ns (at most 0.0625), probe_line_q[23]$_DFF_P_/CLK at 0.1705, mean 0.1788
   pass drop/VDD | 0.19786 % (at most 1), 1.38 mV at _21878_ (78.624, 29.43)
   SIGNOFF PASS sdu_tracker: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tracker-06 (partial sign-off)
     - tracker-07 (whole sign-off)
   * - setup, func, SS
     - +65.7 ps
     - +65.7 ps
   * - hold, func, FF
     - +8.0 ps
     - +8.2 ps
   * - mean clock arrival at the port registers, SS
     - 177.6 ps
     - 178.8 ps
   * - static drop, VDD
     - 0.17%
     - 0.20%
   * - cell area (sign-off)
     - 3357.1 um2
     - 3350.2 um2

The figures of this run are in ``runs/signoff.csv``. As in the slice, fast-corner hold is
met by the flow's margin alone.
