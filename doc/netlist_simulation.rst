Netlist simulation
==================

The final netlists of the three levels are simulated together at zero delay,
with the kit's cell models and the behavioural model of the SRAM macro. The
top's netlist holds the slice and the tracker as modules by name, and their own
netlists are linked in. Two checks run on them: scan shift through every chain,
and the release latency of the top-level testbench. Both runs use four threads
and leave their logs in ``build/scansim/``. The simulator and its options are
given in the README of the tools folder, under Netlist simulation.

Netlists and models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - level
     - netlist
     - make variable
   * - top
     - ``build/layout/sdu_top/routed.v`` once it exists, until then
       ``build/layout/sdu_top/placed.v``
     - ``NETSIM_TOP_NETLIST``
   * - slice
     - ``build/layout/sdu_slice/routed.v``
     - ``NETSIM_SLICE_NETLIST``
   * - tracker
     - ``build/layout/sdu_tracker/routed/routed.v``
     - ``NETSIM_TRACKER_NETLIST``

The scan runs have their own variables (``SCAN_TOP_NETLIST``,
``SCAN_SLICE_NETLIST``, ``SCAN_TRACKER_NETLIST``), which default to these. The
kit models its RVT cells only, and its fill, tap and decap cells as empty
modules. Copies renamed for the LVT and SLVT cells are written to
``build/scansim/cells``. The clock gates take the kit's ``ICGx*`` model of
their size, and the SRAM is ``rtl/models/fakeregfile_64x64.sv``. Paths and
timing checks of the cells are left out. The netlists are taken as they lie,
and a run stops if one is missing.

Scan shift
----------

Every chain is shifted in shift mode (``scan_en`` and ``scan_mode`` high), with
``clk`` and ``pclk`` at 10 ns and in phase. Each chain receives its own
pseudo-random pattern from a 32-bit LFSR for its required length plus 256
cycles. ``scan_out`` is sampled and ``scan_in`` driven at each falling edge. A
chain passes only when, over the last 256 cycles, ``scan_out`` repeats
``scan_in`` delayed by exactly the required number of registers, and inverted
when that number is odd, because the scan flop has only ``QN`` and the stitching
adds no inverter. Registers start unknown, so a break in the chain shows as
unknown values, a short chain as an early pattern and an extra inversion as a
complemented one. The testbench also reports the delay and polarity at which
the pattern does appear, if any.

The required length is counted from the netlists by
``tests/scan/scan_chains.py`` and does not depend on how the chain is wired.
Every register of a partition belongs to its one chain. At the top, the
registers of each partition belong to the chain whose ``scan_in`` bit feeds the
partition's scan input through buffers, and the top's own registers belong to
chain 0 if their clock comes from ``clk`` and to chain 1 if it comes from
``pclk``. The script stops if a register or a partition cannot be assigned.
It also traces each chain through the netlist from ``scan_in`` to ``scan_out``
and reports the traced length and the inverters on the links between registers
beside the required length. The trace is a diagnosis only, and the simulation
decides.

.. list-table:: ``make scan`` in clean-01, on the routed netlists of slice-12, tracker-08 and top-20
   :header-rows: 1
   :widths: 12 18 12 12 12 34

   * - chain
     - registers
     - required
     - traced
     - inverters
     - result
   * - slice
     - all of ``sdu_slice``
     - 7143
     - 7143
     - 0
     - pass, out after 7143 cycles, inverted
   * - tracker
     - all of ``sdu_tracker``
     - 3997
     - 3997
     - 0
     - pass, out after 3997 cycles, inverted
   * - top 0
     - top, ``clk``
     - 2904
     - 2904
     - 0
     - pass, out after 2904 cycles, true
   * - top 1
     - top, ``pclk``
     - 96
     - 96
     - 0
     - pass, out after 96 cycles, true
   * - top 2
     - ``u_tracker``
     - 3997
     - 3997
     - 0
     - pass, out after 3997 cycles, inverted
   * - top 3 to 6
     - ``u_slice0`` to ``u_slice3``
     - 7143 each
     - 7143 each
     - 0
     - pass, out after 7143 cycles, inverted

The partition chains pass both alone and
through the top. On the first placed top, chains 0 and 1 failed: the output
buffers of both chains drove the net ``scan_out[0]``, because synthesis had
tied both outputs to one constant net. The stitching now gives each output port
a net of its own, and both chains pass on the routed top.

``make scan-broken`` makes three faulty copies of the slice's netlist with
``tests/scan/break_chain.py`` in ``build/scansim/scan/broken`` and passes only
if each of them fails its chain with a chain result.

.. list-table:: ``make scan-broken`` in clean-01
   :header-rows: 1
   :widths: 15 45 40

   * - fault
     - change to the slice's netlist
     - result
   * - cut
     - ``SI`` of register 3572 of 7143 left open
     - fail, ``scan_out`` unknown in all 256 cycles
   * - swap
     - ``SI`` of registers 2382 and 4763 exchanged, which closes 2381
       registers into a loop
     - fail, the pattern leaves after 4762 cycles, true
   * - invert
     - inverter put before ``SI`` of register 3572
     - fail, the pattern leaves after 7143 cycles, true

Release latency
---------------

``make netlist-latency`` runs the testbench's test ``latency`` on the top's
netlist with both partitions' netlists, at 1.25 ns. The run passes only when
the simulator exits with 0, the bench prints ``BENCH PASS`` and the figure
``release_latency_cycles`` is at most 8 (``NETSIM_LATENCY_LIMIT``). The bench
itself also fails a case that exceeds 8 cycles, or 10 with three stores in the
line.

The bench requires every output to be known once reset has ended. The design's
data registers without reset, such as those behind ``l2_req_id`` and
``l2_req_line``, meet that only from a two-valued start, so the registers of
the cell models start at random values (seed 1), as they do in the bench's own
runs. The SRAM words still start unknown. From an all-unknown start the bench
stops at cycle 30 on ``l2_req_id`` and ``l2_req_line``. The four-state reset
check runs from that start instead. In clean-01 ``make fourstate`` passes on the
RTL and on the routed netlists of slice-12, tracker-08 and top-20.

.. list-table:: ``make netlist-latency``
   :header-rows: 1
   :widths: 50 15 35

   * - top netlist, with the routed partitions
     - figure
     - result
   * - ``build/layout/sdu_top/routed.v`` (top-20, in clean-01), seed 1
     - 7
     - pass
   * - ``build/layout/sdu_top/placed.v`` (top-09 outline), seeds 1 and 2
     - 7
     - pass

Each run gave 7 cycles in all four slices with one store in the line and 9
with three, at the same cycles as the RTL run. The partitions of the clean-01
run are slice-12 and tracker-08. ``make netlist-latency-broken``
adds two register stages (a flop and an inverter each) on the ``released``
input of every slice with ``tests/latency/add_release_stages.py``, in a copy in
``build/scansim/latency``. In clean-01 that run gives 9 cycles with one store and 11 with
three, the bench reports eight latency errors and ``BENCH FAIL``, and the target
passes only because the run fails on the latency.

Limits
------

The runs are at zero delay, so they show function and cycle counts only, and
timing is left to static analysis. A zero-delay netlist can race where clock
trees differ in depth, but every chain came out at exactly its length and the
latency cases ended on the same cycles as in the RTL, which a race would have
moved. Scan was checked in shift only, with no capture cycle, and the faulty
copies were made of the slice alone. Only the bench's latency test was run on
the netlists.
