slice-12 and tracker-08: hold repair to the margin and the post-route ECO
=========================================================================

Both partitions were laid out again from their netlists with three changes to the flow.
Hold repair after the tree and at global route now aims at the 8 ps margin and no
further, where the router's repair had gone on padding ends that already met it. A
post-route ECO stage (``flow/scripts/eco.tcl``) now runs between routing and the finish:
it extracts the routed layout, reads one SPEF a corner with propagated clocks, repairs
whatever misses the flow's margins (setup 0 ps, hold 8 ps, slew, capacitance, fanout),
legalizes the changed cells with every other cell held, reroutes the changed nets and
writes the database that the finish, the GDS and the views read. The constraint check of
``flow/scripts/check_constraints.tcl`` runs after synthesis, after the floorplan and after
global placement.

The ECO on the routed databases
-------------------------------

Routing left both partitions short of the hold margin at FF on the flow's constraints, and
the ECO repaired them in one round with no router markers left:

.. code-block:: text

   ECO of sdu_slice on 5_3_fillcell.odb: changed
           corner   setup WS  setup TNS    hold WS   hold TNS
   before  fast       294.32       0.00       7.20       0.00
   after   fast       294.26       0.00       8.09       0.00
   slew, capacitance and fanout violations: before 2, 0, 0; after 0, 0, 0
   cells added: 15, cells resized: 2, nets rerouted: 36, time: 19 s

   ECO of sdu_tracker on 5_3_fillcell.odb: changed
   before  fast       271.23       0.00       1.52       0.00
   after   fast       271.23       0.00       8.11       0.00
   cells added: 14, cells resized: 13, nets rerouted: 51, time: 17 s

Before the stage was added to the flow it was tried on copies of earlier databases. On
tracker-07 it added one buffer and took FF hold from 7.54 to 8.33 ps, and the final report
agreed. On slice-11 it found nothing to repair and wrote a log that says so, with the
database unchanged. A copy of tracker-07 with five cells moved by hand after routing (three
on the worst setup paths, one far across the die, and a port driver) had 24 slew and one
capacitance violation and a setup slack of -402.6 ps at SS. The ECO cleared them in two
rounds to +0.9 ps, resizing 235 cells and rerouting 932 nets.

Sign-off
--------

A whole sign-off run of each gives SIGNOFF PASS:

.. code-block:: text

   pass setup/func/SS | 0.04835 ns, revoke_q[7]$_DFF_P_/QN to u_queue.u_data.u_macro/raddr_in[3]
   pass hold/func/FF | 0.007298 ns, u_input.g_item[4].item[112]$_DFF_P_/QN to u_input.g_item[2].item[112]$_DFF_P_/SI
   SIGNOFF PASS sdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pass setup/func/SS | 0.069926 ns, u_epochs.released[7]$_SDFF_PP0_/QN to u_allocate.unreleased_q[4]$_SDFF_PP0_/D
   pass hold/func/FF | 0.005391 ns, l2_ack_id[13] to ack_id_q[13]$_DFF_P_/D
   SIGNOFF PASS sdu_tracker: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - slice-11
     - slice-12
     - tracker-07
     - tracker-08
   * - setup, func, SS
     - +61.6 ps
     - +48.4 ps
     - +65.7 ps
     - +69.9 ps
   * - hold, func, FF
     - +8.6 ps
     - +7.3 ps
     - +8.2 ps
     - +5.4 ps
   * - hold buffers (inserted after the tree, at global route, by the ECO)
     - 1,565
     - 1,242 (979, 249, 15)
     - 957
     - 702 (630, 58, 14)
   * - mean clock arrival at the registers, SS
     - 197.6 ps
     - 197.6 ps
     - 178.8 ps
     - 179.2 ps
   * - static drop, VDD
     - 0.65%
     - 0.65%
     - 0.20%
     - 0.20%
   * - cell area (sign-off)
     - 4,718.2 um2
     - 4,666.4 um2
     - 3,350.2 um2
     - 3,317.0 um2

Hold at FF in sign-off lies below the flow's 8 ps margin on both partitions, because the
flow times its own constraints (scan controls free) on its own extraction, and sign-off
reads each mode with its case analysis on a fresh extraction. The worst hold end of the
slice is a scan link between two input FIFO entries, and that of the tracker an L2
acknowledgment input whose hold budget is 0 ps at the mean clock arrival. Both are met
with the locked hold uncertainty of 8 ps counted, by 7.3 and 5.4 ps.
