rehearsal-01: metal-only ECO in the slice master (eco/slice_stream)
===================================================================

The change bounds how long a stream of stores into one owned line holds back that line's
bank write. A four-bit count of the stores that join owned buffers is cleared whenever the
bank stage selects a write, and at 15 the next store waits until a write is selected. The
RTL patch adds the register ``owned_joins`` and one term to ``store_waits``. The test patch
adds ``test=stream``, which streams 160 stores into one line of each bank. On the release's
RTL it fails, as it must (``make eco-release-test``)::

    ERROR cycle 292: 160 stores streamed to line 0x0004000000 (bank 0 set 0): the line was not
    written before the last slot left the core at cycle 292

The change set's edits are generated from ``change.json`` by ``flow/eco_edits.py`` on the
slice's layout with spares (slice-14). They take 28 dense SLVT spares from 17 clusters: four
flops, 9 NOR2, 5 NAND2, 4 XOR2, 5 inverters and one OAI22. The store condition is read one
gate earlier than the release's ``store`` net, as not-store from an OAI22 with one input on
its tie net, so that the change reads ``net2599``, whose driver had 66.7 ps of setup slack
at SS in 2.0 by the stage's timing (DR20). The flops are clocked from the nearby leaf net
``clknet_leaf_40_clk`` and stay out of the scan chain, whose length stays 7,143.

``make eco-metal ECO=slice_stream`` (the stage's report, ``build/eco/slice_stream/eco_metal.rpt``)::

    corner   setup before    setup after    hold before     hold after
    slow             37.5           36.5           25.1           20.9
    fast            267.9          267.9            8.1            7.8

    wire of those nets: 339.7 um before, 583.3 um after
    farthest taken spare from a cell of the design that it joins: 6.16 um (bound 20 um)
    cells added, removed, moved or resized: 0
    layers of the changed nets' wires: M2 121.5 um, M3 155.0 um, M4 150.4 um, M5 66.1 um, M6 89.2 um
    vias of the changed nets: VIA12 411, VIA23 524, VIA34 203, VIA45 94, VIA56 34

The changed nets include the tie nets of the 17 clusters and the clock leaf. The router made
no violation and no antenna. Slack of the drivers of the changed nets at the stage's slow
corner, in the release and after the change:

.. list-table::
   :header-rows: 1

   * - net
     - what it carries
     - release, ps
     - after, ps
   * - ``net2599``
     - a term of the store condition
     - 66.7
     - 62.1
   * - ``net3795``
     - the other term
     - 94.3
     - 84.1
   * - ``_11430_``
     - a hit on an owned buffer
     - 81.8
     - 73.4
   * - ``_08924_``
     - no write selected
     - 86.9
     - 78.6
   * - ``net3019``
     - no room in the queue, now gated by the limit
     - 120.8
     - 94.9
   * - ``clknet_leaf_40_clk``
     - the flops' clock leaf
     - 74.0
     - 64.4
   * - new nets
     - the count, its carries and its clear
     - none
     - 78.6 at least

The change set's whole sign-off run (``signoff run eco/slice_stream/signoff.toml
--record``, 17 minutes on ten cores) passes, its frozen check keeping the base layers, ports,
pins, pin order and outline of slice-14::

    PASS  frozen       base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0
    SIGNOFF PASS eco_slice_stream: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Sign-off's ``equiv`` proves the ECO netlist equal to the patched RTL's synthesis (7,157
registers' next states, 403 outputs, 720 macro inputs) and ``rtl`` equal to the patched RTL.
The testbench's twelve runs, the new ``test=stream`` among them, pass on the patched RTL and
on both netlists (``bench``, ``gatesim``), coverage is 100% of lines and branches, and 30 of
30 and 18 of 20 mutants are caught. Frozen figures: no cell added, removed, resized or moved,
108 nets routed again.

.. list-table:: Sign-off at SS and FF, slice-14 and the rehearsal
   :header-rows: 1

   * - figure
     - slice-14
     - eco_slice_stream
   * - setup at SS
     - +50.2 ps
     - +49.1 ps
   * - hold
     - +6.8 ps
     - +6.8 ps
   * - power
     - 16.94 mW
     - 16.95 mW
   * - registers
     - 7,143
     - 7,147

The four spare flops stay out of the scan chain, whose length the scan check finds unchanged
(``make scan-slice`` on the ECO netlist: 7,143 registers, SCAN PASS).

Flat timing across the hierarchy, with the ECO slice's netlist and parasitics in all four
placements and the top and tracker of spares-01 (``make flat-timing``)::

    mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
    func   SS           35.8         0.0       21.6         0.0
    func   FF          263.4         0.0        6.7         0.0
    shift  SS         4144.3         0.0       21.6         0.0
    shift  FF         4542.0         0.0        6.7         0.0

The worst setup path stays in the tracker, and the slices' port registers lie within 5.9 ps
of the top's at SS. The rehearsal shows that a change of this size lands on logic under
80 ps with the dense SLVT spares 6.2 um or less from the cells it joins and keeps every
limit: the slice loses 1.1 ps of setup. It is not part of release 2.1.

On the release build's layouts
------------------------------

``make rehearsals REHEARSAL_CORES=11 REHEARSAL_FLAGS=--record`` ran the rehearsal again in the
release build clean-05, whose slice with spares is slice-14's again (sign-off's record check
matched every figure). Every step gave the figures above to the last digit: the stage's
report (setup 37.5 to 36.5 ps at its slow corner, 28 spares, 51 nets routed again), the new
test failing on the release's RTL, ``SIGNOFF PASS eco_slice_stream`` with ``base_layers``
kept (setup +49.1 ps, hold +6.8 ps, 16.95 mW, 0 cells added, removed, resized or moved, 108
nets routed again; ``equiv`` and ``rtl`` prove 7,157 next states against the patched RTL),
the scan chain of 7,143 registers, and flat timing with the changed slice in all four
placements at +35.8 ps (SS) and +6.7 ps hold (FF), the slices' port registers within 8.9 ps
of the top's. The sign-off run with ``--record`` renewed the rehearsal's rows of
``runs/signoff.csv`` with the same values. The sign-off run took 19 minutes on eleven cores.
