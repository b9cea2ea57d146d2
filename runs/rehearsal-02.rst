rehearsal-02: metal-only ECO in the top's own logic (eco/top_ready)
===================================================================

The change takes ``cmt_core_ready`` as high only when it was high in two successive cycles,
so that a one-cycle pulse cannot raise ``cmt_sdu_ready`` and start the credit return. The
RTL patch adds the register ``core_ready_before`` in ``sdu_top_commit`` and one term to the
set condition of ``cmt_sdu_ready``. The test patch adds ``test=core_ready``, which gives such
a pulse after power-on and after a core reset. On the release's RTL it fails, as it must
(``make eco-release-test``)::

    ERROR cycle 451: after power-on: cmt_sdu_ready 1 and cmt_credit 00 after a one-cycle pulse
    of cmt_core_ready 420 cycles out of reset, 200 cycles before the core is ready
    BENCH FAIL: 1 errors in test core_ready

The edits, generated from ``change.json`` by ``flow/eco_edits.py`` on the top's layout with
spares (top-23, laid out again in the release build clean-05), take three regular RVT spares
from two clusters: an inverter and a flop of cluster r035 and a NAND2 of cluster r061. The
release's ``core_ready`` register drives only its inverted output, net ``_02989_``. The
inverter gives ``core_ready`` from it; the flop samples ``_02989_`` on the clock leaf
``clknet_leaf_23_clk``, so that its QN is ``core_ready_before``; and the NAND2 of the two,
``core_ready_twice_n``, takes the pin of the set condition that ``_02989_`` drove. None of
these nets was under 80 ps in 2.0 (``_02989_`` had 261.4 ps). The flop stays out of the top's
scan chains, whose lengths stay 2,904 and 96.

``make eco-metal ECO=top_ready`` in clean-05 (``build/eco/top_ready/eco_metal.rpt``)::

    corner   setup before    setup after    hold before     hold after
    slow             40.3           40.3           22.4           22.4
    fast            236.9          236.9            8.3            8.3

    net                          driver                                release        now
    _02989_                      u_commit.core_ready$_SDFF_PP0_          261.4      264.2
    core_ready                   spare_r035_inv_1                          new      749.6
    core_ready_before            spare_r035_dff_0                          new      784.2
    clknet_leaf_23_clk           clkbuf_leaf_23_clk                      289.3      286.9
    core_ready_twice_n           spare_r061_nand2_1                        new      749.6

    wire of those nets: 46.1 um before, 117.7 um after
    farthest taken spare from a cell of the design that it joins: 10.58 um (bound 20 um)
    cells added, removed, moved or resized: 0
    layers of the changed nets' wires: M2 14.2 um, M3 34.3 um, M4 53.9 um, M5 8.1 um, M6 7.1 um
    vias of the changed nets: VIA12 81, VIA23 73, VIA34 35, VIA45 8, VIA56 2

The first table gives the level's worst setup and hold slack at the stage's two corners
before and after the change, the second the setup slack of each changed net's driver at the
slow corner, in ps, by the stage's own timing. The seven nets routed again are the three new
ones, ``_02989_``, the clock leaf and the tie nets of the two clusters. The router ended with
0 violations, and the antenna check found 0 net and 0 pin violations.

Sign-off
--------

``make rehearsals REHEARSAL_CORES=11 REHEARSAL_FLAGS=--record`` ran both rehearsals in the
release build clean-05, after its ``make signoff``. The change set's whole sign-off run
(``signoff run eco/top_ready/signoff.toml --record``, 48 minutes on eleven cores) passes, its
frozen check keeping the base layers, ports, pins, pin order and outline of the top with
spares, and its ``levels`` check taking the release runs of the slice and the tracker::

    PASS  frozen       base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0
    SIGNOFF PASS eco_top_ready: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's ``equiv`` proves the ECO netlist equal to the patched RTL's synthesis (3,001
registers' next states, 1,460 outputs, 1,279 macro inputs) and ``rtl`` equal to the patched
RTL. The testbench's twelve runs, the new ``test=core_ready`` among them, pass on the patched
RTL (``bench``) and on the synthesized and final netlists (``gatesim``); coverage is 99.4% of
lines and 98.4% of branches, and 29 of 30 and 18 of 20 mutants are caught, as in the
release. Frozen figures: no cell added, removed, resized or moved, 7 nets routed again. The
run renewed the rehearsal's rows of ``runs/signoff.csv``.

.. list-table:: Sign-off of the top, clean-05's release run and the rehearsal
   :header-rows: 1

   * - figure
     - ``sdu_top_900``
     - ``eco_top_ready``
   * - setup at SS
     - +75.7 ps
     - +75.5 ps
   * - hold
     - +7.3 ps
     - +7.3 ps
   * - power, partitions included
     - 76.19 mW
     - 76.20 mW
   * - registers of the top
     - 3,000
     - 3,001
   * - low-credit release delay, release latency
     - 75, 7 cycles
     - 75, 7 cycles

The spare flop stays out of the scan chains, whose lengths the scan check finds unchanged
(``make scan-top`` on the ECO netlist: chains of 2,904, 96, 4,052 and 4 x 7,143 registers,
SCAN PASS).

Flat timing across the hierarchy, with the ECO top's netlist and parasitics and the
partitions of clean-05's release runs (``make flat-timing``)::

    mode   corner  setup WNS   setup TNS   hold WNS    hold TNS
    func   SS           35.8         0.0       22.1         0.0
    func   FF          262.9         0.0        6.8         0.0
    shift  SS         4144.7         0.0       22.1         0.0
    shift  FF         4542.5         0.0        6.8         0.0

The worst paths are those of the release, and the partitions' port registers lie within
8.9 ps of the top's. The change lands three regular spares up to 10.58 um from the cells it
joins, on logic with over 260 ps of slack, and keeps every limit: the top loses 0.2 ps of
setup. It is not part of release 2.1.
