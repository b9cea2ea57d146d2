slice-11: pins clear of the M5 straps, and the first whole sign-off
===================================================================

The first global route of the top on the routed partitions (top-10) found no access
point for 29 partition pins, five in each slice and nine in the tracker:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice1/req_epoch[2] (sdu_slice). 29 pins have none
   (sdu_slice/hold_mask[4] N: 4, sdu_slice/req_epoch[2] N: 4, sdu_slice/req_line[1] N: 4, ...)

Each of these pins lies within 0.06 um of an M5 supply strap of the partition. The vias
of the straps on the edge rows carry M5 23 nm past the partition's edge, and the abstract
shows that stub, so a top wire cannot leave such a pin on M5. The pin plan now moves any
north or south pin that would lie within 0.1 um of a strap pair to the nearest free M5
track, and keeps two tracks between pins. The slice was laid out again from its
floorplan in about four minutes; placement and routing are otherwise as in slice-10.

The top's two scan chains also showed that synthesis had tied the top's ``scan_out[0]``
and ``scan_out[1]`` to one net, which both chain ends then drove. The stitch script now
gives a shared output its own net. The slice has one chain and was not affected, but it
was laid out again with the corrected script.

A whole sign-off run (every check, with ``--record``) gives SIGNOFF PASS:

.. code-block:: text

   pass setup/func/SS | 0.061583 ns, u_queue.g_entry[32].buffer[0]$_DFF_P_/QN to u_queue.u_data.u_macro/raddr_in[2]
   pass hold/func/FF | 0.008613 ns, u_queue.g_entry[5].mask[4]$_DFF_P_/QN to u_queue.g_entry[11].mask[4]$_DFF_P_/SI
   pass port_skew/func/SS/clk | 0.036123 ns (at most 0.0625), req_line[22]$_DFFE_PP_/CLK at 0.2338, mean 0.1976
   pass drop/VDD | 0.65286 % (at most 1), 4.57 mV at u_data.g_memory[1].u_line.u_macro (132.484, 42)
   SIGNOFF PASS sdu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-10 (partial sign-off)
     - slice-11 (whole sign-off)
   * - setup, func, SS
     - +40.1 ps
     - +61.6 ps
   * - hold, func, FF
     - +8.1 ps
     - +8.6 ps
   * - mean clock arrival at the port registers, SS
     - not recorded
     - 197.6 ps
   * - static drop, VDD and VSS
     - 0.65%, 0.63%
     - 0.65%, 0.63%
   * - cell area (sign-off)
     - 4705.3 um2
     - 4718.2 um2

The figures of this run are in ``runs/signoff.csv``. The fast-corner hold margin of 8.6 ps
is the flow's margin of 8 ps and little more, which the flat timing of the assembled top
has to confirm.
