Interface specification
=======================

Balsam-SDU connects to five neighbours: the core's commit stage on the west
edge, the four L1D banks on the east edge, the L2 mesh stop on the north edge,
and the APB configuration bus and scan access on the south edge. Every port
except the APB and scan ports is synchronous to ``clk``. The APB ports are
synchronous to ``pclk``, which is asynchronous to ``clk``. The two resets are
asynchronous at the pins.

All ports are sampled at the rising edge. Unless a table says otherwise, a
signal is active high, a transfer happens in every cycle in which its valid is
high, and no port has a combinational path from an input to an output. Every
output is driven from a register. Every input except the APB inputs is captured
by a register before any logic sees it. The APB inputs are decoded within the
access phase, as an access without wait states needs, inside the 5 ns budget
of the port.

Commit port
-----------

The core delivers committed stores in program order over two lanes. Lane 0
holds the older slot of a cycle. Either lane may be valid alone.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``cmt_valid``
     - in
     - 2
     - slot valid, bit *i* for lane *i*
   * - ``cmt_addr``
     - in
     - 92
     - physical address of the 8-byte word, lane *i* in bits ``46i+45:46i``;
       bits 2:0 of each lane are not used
   * - ``cmt_data``
     - in
     - 128
     - store data, lane *i* in bits ``64i+63:64i``, byte *b* of the word in bits
       ``8b+7:8b``
   * - ``cmt_mask``
     - in
     - 16
     - byte mask, lane *i* in bits ``8i+7:8i``
   * - ``cmt_fence``
     - in
     - 2
     - fence flag of the slot
   * - ``cmt_credit``
     - out
     - 2
     - each set bit returns one slot credit to the core
   * - ``cmt_core_ready``
     - in
     - 1
     - registered level from the core: the core's commit logic is out of reset
   * - ``cmt_sdu_ready``
     - out
     - 1
     - registered level: the unit is out of reset and accepts slots

A slot carries one store, a fence, or both. A slot whose byte mask is zero
carries no store. A fence closes the current epoch and opens the next one
before the store of the same slot, so that store belongs to the new epoch. A
slot with a zero mask and no fence is accepted and has no effect.

Credits. The core starts with zero credits. Each valid slot costs one credit,
and the core never sends a slot without one. The unit holds 16 slots. Once it
is out of reset and has seen ``cmt_core_ready`` high, it raises
``cmt_sdu_ready`` and returns the 16 initial credits, two in each of the eight
cycles after the one in which ``cmt_sdu_ready`` rises. After that a credit is
returned for each slot that leaves the commit buffer, at most two per cycle. A
credit may be spent from the cycle after it is at the pins. A slot that arrives
while the core holds no credit is dropped and sets ``ERROR.commit_overflow``.
``cmt_core_ready`` may stay high or fall while ``rst_n`` is low, and the core
restarts with zero credits after every core reset.

The unit keeps accepting slots at two per cycle as long as the two stores of a
cycle go to different slices. Two stores of one cycle that go to one slice
cost one extra cycle inside the unit. This cycle is latency: when every cycle
holds two stores for one slice and the slice changes from cycle to cycle, the
unit still accepts two stores per cycle. A fence costs no extra slot or cycle.

Epochs. Fences split the store stream into epochs, numbered 0 to 7 and reused.
The epoch after a reset is epoch 0. At most ``LIMIT_EPOCHS`` epochs (2 to 8)
are in flight, that is opened and not yet retired. A fence that would exceed
the limit waits in the commit buffer, which then stops returning credits, and
``STALL_EPOCH`` counts each such cycle.

Visibility order. A store becomes visible in the L1D only when every store of
every earlier epoch is either written to its bank or held in a line that the
unit owns and will not give up. Stores of one epoch to different lines reach
the banks in any order. Stores to one line reach the bank in program order:
bytes that two stores both write hold the later store's data.

L1D bank ports
--------------

Bank *k* (``bank0_`` northmost to ``bank3_``) takes the lines whose physical
address has ``PA[7:6] = k``. A line is written as one or two 32-byte beats.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``bankk_valid``
     - out
     - 1
     - a write beat is on the bus
   * - ``bankk_set``
     - out
     - 6
     - L1D set, ``PA[13:8]`` of the line
   * - ``bankk_way``
     - out
     - 2
     - L1D way, as the L2's acknowledgment gave it
   * - ``bankk_half``
     - out
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``bankk_data``
     - out
     - 256
     - byte *b* of the half line in bits ``8b+7:8b``
   * - ``bankk_be``
     - out
     - 32
     - byte enable, bit *b* for byte *b*
   * - ``bankk_par``
     - out
     - 32
     - even byte parity: bit *b* is the XOR of the eight bits of byte *b*
   * - ``bankk_ready``
     - in
     - 1
     - registered level from the bank: room for more beats

A beat with ``valid`` high is always accepted. Bytes whose enable is low are
driven as zero with zero parity. A beat with no byte enabled is never sent, so
a line whose bytes all lie in one half is written in one beat. When both halves
are written, half 0 goes first, in consecutive cycles unless ``ready`` is low.

Flow control. The bank lowers ``ready`` while it still has room for two more
beats. The unit sends at most two beats after the cycle in which ``ready`` is
first seen low at the pin, and none after that until ``ready`` is high again.

Order. Writes of one line leave in the order of its stores. Writes of
different lines leave in any order that keeps the epoch rule above. The unit
writes a line only while it owns it.

L2 port
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``l2_req_valid``
     - out
     - 2
     - ownership request on lane *i*
   * - ``l2_req_id``
     - out
     - 18
     - request identifier, lane *i* in bits ``9i+8:9i``, as {epoch[2:0],
       entry[5:0]}
   * - ``l2_req_line``
     - out
     - 80
     - line address ``PA[45:6]``, lane *i* in bits ``40i+39:40i``
   * - ``l2_req_credit``
     - in
     - 2
     - each set bit returns one request credit for lane *i*
   * - ``l2_ack_valid``
     - in
     - 2
     - ownership acknowledgment on lane *i*
   * - ``l2_ack_id``
     - in
     - 18
     - identifier of the acknowledged request, lane *i* in bits ``9i+8:9i``
   * - ``l2_ack_way``
     - in
     - 4
     - L1D way for the line, lane *i* in bits ``2i+1:2i``
   * - ``l2_prb_valid``
     - in
     - 2
     - probe on lane *i*
   * - ``l2_prb_line``
     - in
     - 80
     - line address ``PA[45:6]`` of the probe, lane *i* in bits
       ``40i+39:40i``
   * - ``l2_prb_credit``
     - out
     - 2
     - each set bit returns one probe credit for lane *i*
   * - ``l2_prs_valid``
     - out
     - 2
     - probe response on lane *i*: the unit has given up the line of the
       lane's oldest unanswered probe
   * - ``l2_sdu_ready``
     - out
     - 1
     - registered level: the unit is out of reset
   * - ``l2_agent_ready``
     - in
     - 1
     - registered level from the mesh stop: this core's agent is out of reset

Requests. Each request lane has its own credit count, which starts at zero. The
agent returns its initial credits only after it has seen ``l2_sdu_ready`` high,
and the unit sends requests only after it has seen ``l2_agent_ready`` high. A
lane holds at most 15 credits. A credit that would take a lane beyond 15 is
dropped and sets ``ERROR.credit_overflow``.

Requests leave oldest epoch first. Epochs rank by age from the oldest epoch in
flight, that is opened and not yet retired, so a released epoch ranks ahead of
every epoch that is not released. In each cycle the lanes take waiting requests
of the oldest epoch that has one, and a lane spends its last credit only on such
a request. While the L2 returns one credit per lane, no request of a younger
epoch therefore leaves while a request of an older epoch has waited in the
tracker for two cycles or more. A lane that holds more than one credit also
takes requests of younger epochs, so that ample credits keep both lanes busy.
The order among the requests of one epoch is free. The order between accepted
requests and requests that still wait in a slice's port is free. Entries of
younger unreleased epochs count toward ``LIMIT_PENDING``, so they can keep the
requests of an older unreleased epoch in its port until that epoch is released.
A request that a probe made the unit give up is sent again in the same order as
a new one.

Release of epoch *e* + 1 waits for the acknowledgments of every request of
epoch *e*. With the order above, the requests of younger epochs cannot delay
them: with *n* requests of epoch *e* waiting in the tracker and one credit per
lane, every returned credit goes to one of them, so they leave within about
*n*/2 credit round trips, whatever the traffic of younger epochs behind them.

Acknowledgments have no flow control: the unit accepts two in every cycle.
An acknowledgment counts only if its entry is valid, is waiting for an
acknowledgment, and belongs to the epoch given in the identifier. Any other
acknowledgment is dropped and sets ``ERROR.unexpected_ack``. Two
acknowledgments of one cycle are taken lane 0 first, so a repeated identifier
in lane 1 is an unexpected acknowledgment.

Probes. The L2 sends probes on two lanes, and each lane has four probe credits
of its own. A lane's credit count starts at zero. After the unit has seen
``l2_agent_ready`` high, it returns the four initial credits of each lane in
four consecutive cycles, one per lane in each. After that it returns a lane's
credit in the cycle in which it answers a probe of that lane. A lane returns at
most one credit per cycle, so the credit of a response that falls in one of the
four initial cycles follows in the first later cycle in which the lane answers
no probe. A probe that arrives
on a lane that holds no credit is dropped and sets ``ERROR.probe_overflow``.

The two lanes are independent. Each lane takes its probes in the order of
arrival, at most one per cycle, and answers them in that order. The response is
sent when the unit no longer owns the line. Lines of released epochs that the
unit owns are written to their banks first, and the probe is held until their
last beat. Lines of epochs that are not released yet are given up without a
write and requested again. A probe that nothing holds, because the unit only
waits for its line, does not track it or gives it up, is answered, with the
probe credit, two cycles after the probe, or in the cycle after the answer of
the probe ahead of it in its lane, whichever is later. Up to three later probes of a lane wait in the unit behind a held
probe and are answered in order after it, while the other lane goes on. Probes
of the two lanes in one cycle are applied together. Two probes of one line may
be outstanding at once, for example one on each lane, and each is answered.

Rules that the L2 must keep:

1. For one line, the L2 delivers acknowledgments and probes in the order in
   which it sent them. Within one cycle, acknowledgments are older than the
   probes.
2. Between a probe of a line and the unit's response to it, the L2 sends no
   acknowledgment for that line.
3. A way that the unit owns is replaced in the L1D, by a fill or otherwise,
   only after a probe of its line has been answered. The L2 sends such a probe
   whenever it needs a way of a full set.
4. While ``rst_n`` is low, the agent is in reset too, and nothing crosses the
   port. No identifier issued before a reset is acknowledged after it.

APB port
--------

The APB port is an APB slave with 12-bit byte addresses and 32-bit data, and
wait states.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are not used
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - access failed, valid with ``apb_pready``

Registers
---------

Limits live in the ``pclk`` domain and complete without wait states. Counters,
error bits and status live in the ``clk`` domain. An access to them is passed
to the ``clk`` domain by a request and acknowledge handshake and completes with
four wait states.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``LIMIT_EPOCHS``
     - RW
     - 8
     - bits 3:0, epochs in flight, 2 to 8
   * - 0x004
     - ``LIMIT_PENDING``
     - RW
     - 36
     - bits 5:0, pending lines held by unreleased epochs, 1 to 36
   * - 0x008
     - ``LIMIT_SQ``
     - RW
     - 33
     - bits 6:0, store-queue entries per slice, 1 to ``SQ_ENTRIES`` (33)
   * - 0x010
     - ``STALL_EPOCH``
     - RW
     - 0
     - cycles in which a fence waited for the epoch limit
   * - 0x014
     - ``STALL_PENDING``
     - RW
     - 0
     - cycles in which the tracker held back a request for the reserve or
       the pending-line limit
   * - 0x018
     - ``STALL_SQ``
     - RW
     - 0
     - cycles in which some slice held back a store for want of a
       store-queue entry or a line buffer
   * - 0x020
     - ``ERROR``
     - W1C
     - 0
     - sticky protocol errors: bit 0 ``unexpected_ack``, bit 1
       ``probe_overflow``, bit 2 ``credit_overflow``, bit 3
       ``commit_overflow``
   * - 0x024
     - ``STATUS``
     - RO
     - 0x101
     - bits 7:0 released-epoch mask, bits 15:8 epochs in flight (mask), bits
       18:16 current epoch. A retiring epoch's in-flight bit clears one cycle
       after its released bit.

A limit write is clamped to its range, and a read returns the clamped value.
Bits above a register's field read as zero and are ignored on writes. The
counters are 32 bits wide and stop at their maximum. A read leaves a counter
unchanged, and a write of any value clears it. A write of 1 to an ``ERROR`` bit
clears it. A write to ``STATUS`` and any access to an offset not listed complete
with ``apb_pslverr`` high and change nothing. Reads of such offsets return zero.

Limits reach the ``clk`` domain through a handshake after each write, after an
APB reset, and after each core reset. A lowered limit stops new work from
starting and never drops work in flight: a slice that holds more store-queue
entries than the new limit accepts no store until it is below it, and the
tracker accepts no request of an unreleased epoch while the pending lines of
unreleased epochs are at or above the limit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two slots of one cycle for one slice
     - both are accepted; lane 0 reaches the slice first, lane 1 a cycle later
   * - two stores to one line in one epoch
     - merged into one line buffer in program order; the later store's bytes
       win
   * - stores to one line in different epochs
     - held in separate line buffers and written in epoch order
   * - a store to a line whose bank write has been selected
     - takes a new line buffer, linked behind the first, and a new request
   * - a store to a line whose buffer holds a probe
     - takes a new line buffer and a new request, as above
   * - a store that joins a line buffer in the cycle of its grant or revoke
     - takes the ownership state after that grant or revoke
   * - a grant and a release in one cycle
     - both apply; the store may be picked in the cycle after both reach the
       slice
   * - a revoke and a release in one cycle
     - the revoke applies first, so the line is not written
   * - two acknowledgments of one cycle for one slice
     - both grants reach the slice in one cycle
   * - an acknowledgment and a probe of one entry in one cycle, epoch not
       released
     - the entry stays unowned with its count unchanged, and the request is
       sent again; no grant and no revoke reach the slice
   * - an acknowledgment and a probe of one entry in one cycle, epoch released
     - the entry becomes owned and holds the probe
   * - a probe of a line with a waiting request or with no entry
     - answered without a write; the request keeps waiting
   * - a probe that arrives while an earlier probe of its lane is held or
       waits
     - waits in the unit and is answered after the earlier probe, while the
       other lane goes on
   * - probes of one line on both lanes
     - each is answered, an owned line of an unreleased epoch is given up
       once, and one of a released epoch holds both probes until its last beat
   * - requests of four slices in one cycle
     - up to four are accepted; refused ones wait in their port, which stops
       returning credits
   * - a request of an unreleased epoch with four or fewer free entries
     - waits; requests of released epochs are still accepted
   * - a counter increment and a counter clear in one cycle
     - the counter is cleared and the increment is lost
   * - a new error and a clear of the same ``ERROR`` bit in one cycle
     - the bit stays set
   * - a limit write while an earlier limit is still being passed on
     - the last value written reaches the ``clk`` domain

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is
synchronized inside the unit, and every partition leaves reset in the same
cycle. The synchronizer and the distribution stages delay both edges of the
core reset, so the ports may still carry transfers for up to eight ``clk``
cycles after ``rst_n`` falls. ``rst_n`` must stay low for at least eight ``clk``
cycles and four ``pclk`` cycles, and ``presetn`` for at least four ``pclk``
cycles. At power-on both resets are asserted together, and ``rst_n`` must stay
low until ``presetn`` has been low for four ``pclk`` cycles with ``pclk``
running. The ``clk`` domain takes its limits from a handshake with the ``pclk``
domain, whose registers hold random values until the APB reset has reached
them, so a core that leaves reset earlier can take a false limit transfer and
return credits on it. While ``presetn`` is low no limit reaches the ``clk``
domain, so ``cmt_sdu_ready`` waits for the APB reset to end. A written limit
takes effect in the ``clk`` domain within 40 ``pclk`` cycles, and the first APB
access after ``presetn`` rises may take wait states.

A core reset alone (``rst_n`` low) clears every store, line buffer, pending
line, epoch and ownership state, and the counters and error bits.
``cmt_sdu_ready`` and ``l2_sdu_ready`` are low, no credit is returned, and no
bank write is sent. APB accesses to the limits complete as usual, and their
values reach the ``clk`` domain when the reset ends. Accesses to the ``clk``
domain registers complete with ``apb_pslverr`` high while the reset lasts and
may still do so in the three ``pclk`` cycles after ``rst_n`` rises. The commit
credits are returned only after the limits have arrived. ``pclk`` may stop
while no APB access is in progress. Limits cross only while it runs, so the
commit credits after a core reset wait for it.

An APB reset alone (``presetn`` low) sets the limits to their defaults, which
then reach the ``clk`` domain. The ``clk`` domain keeps working with its current
limits until they arrive. An access to the ``clk`` domain registers that was in
progress is abandoned.

Release latency
---------------

The release latency is measured from the cycle in which an acknowledgment is
at the ``l2_`` pins to the cycle in which the first bank write of the epoch
that it releases is at the ``bankk_`` pins. In this case the acknowledgment
brings the count of epoch *e* to zero, the first line buffer of epoch *e+1* in
the slice is owned and holds one store, the bank is ready and there is no
other traffic. The latency is then at most eight cycles. Each further store
merged into that line buffer before its write adds one cycle.

Throughput
----------

With two stores per cycle to different slices, eight stores per line, a fence
every 64 stores, acknowledgments 12 cycles after their requests and the banks
ready, the unit accepts two stores in every cycle. Traffic in which every store
goes to a new line is bound by the 40 pending lines to fewer than two new lines
per cycle (specification, section Known limits). These figures hold with every
L1D set full as well, when each new line takes its way through a probe (section
L2 port, rule 3).

Scan and clocks
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (800 MHz in releases 1.0 and 1.1)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - shift enable; low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - test mode: clock gates open, resets and synchronizers controlled from
       the pins; low in functional operation
   * - ``scan_in``
     - in
     - 7
     - chain inputs
   * - ``scan_out``
     - out
     - 7
     - chain outputs, low while ``scan_en`` is low

Chain 0 holds the top's ``clk`` registers, chain 1 its ``pclk`` registers,
chain 2 the tracker and chains 3 to 6 slices 0 to 3.

Partition ports
---------------

Between the slices and the tracker the top adds only wires and repeaters. The
store ports, the limits, the resets and the tracker's ``retired``,
``stall_pending`` and ``error`` connect to the top's own logic. Every partition
port is registered inside its partition. Fields of slice *k* in a tracker port
are at the positions given by the width of one field, so ``req_epoch`` of slice
*k* is ``req_epoch[3k+2:3k]``.

Slice (``sdu_slice``, four instances ``u_slice0`` to ``u_slice3``):

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - port
     - dir
     - bits
     - peer
     - meaning
   * - ``rst_n``
     - in
     - 1
     - top
     - synchronous reset, active low, registered once more in the slice
   * - ``st_valid``
     - in
     - 1
     - top
     - a store is on the port
   * - ``st_close``
     - in
     - 8
     - top
     - close tokens, bit *e* for epoch *e*, ordered before the store of the
       same cycle
   * - ``st_epoch``
     - in
     - 3
     - top
     - epoch of the store
   * - ``st_addr``
     - in
     - 43
     - top
     - ``PA[45:3]`` of the store
   * - ``st_data``
     - in
     - 64
     - top
     - store data
   * - ``st_mask``
     - in
     - 8
     - top
     - byte mask, never zero with ``st_valid``
   * - ``st_credit``
     - out
     - 1
     - top
     - returns one input credit; the slice holds 8 items and the top starts
       with 8 credits after reset
   * - ``lim_sq``
     - in
     - 7
     - top
     - store-queue limit, 1 to ``SQ_ENTRIES``, held static between changes
   * - ``req_valid``
     - out
     - 1
     - tracker
     - ownership request
   * - ``req_close``
     - out
     - 8
     - tracker
     - close tokens, ordered before the request of the same cycle
   * - ``req_epoch``
     - out
     - 3
     - tracker
     - epoch of the request
   * - ``req_buffer``
     - out
     - 5
     - tracker
     - line buffer that made the request
   * - ``req_line``
     - out
     - 40
     - tracker
     - ``PA[45:6]``
   * - ``req_credit``
     - in
     - 1
     - tracker
     - returns one request credit; the tracker holds 4 items a port and the
       slice starts with 4 credits after reset
   * - ``grant_valid``
     - in
     - 2
     - tracker
     - two grant lanes
   * - ``grant_buffer``
     - in
     - 10
     - tracker
     - line buffer of grant lane *i* in bits ``5i+4:5i``
   * - ``grant_way``
     - in
     - 4
     - tracker
     - L1D way of grant lane *i*
   * - ``revoke_mask``
     - in
     - 32
     - tracker
     - line buffers that lose ownership
   * - ``hold_mask``
     - in
     - 32
     - tracker
     - line buffers whose line holds a probe; each closes to new stores
   * - ``released``
     - in
     - 8
     - tracker
     - released-epoch mask
   * - ``done_valid``
     - out
     - 1
     - tracker
     - a line buffer has been written and freed
   * - ``done_buffer``
     - out
     - 5
     - tracker
     - that line buffer
   * - ``drained``
     - out
     - 8
     - tracker
     - one-cycle pulse, bit *e*: the slice has received the close token of
       epoch *e* and holds no store or line buffer of it
   * - ``bank_*``
     - out/in
     - 331
     - pins
     - the bank port of the slice, as ``bankk_`` above
   * - ``stall_sq``
     - out
     - 1
     - top
     - an input item waits for a store-queue entry or a line buffer
   * - ``scan_*``
     - in/out
     - 4
     - top
     - ``scan_en``, ``scan_mode``, one chain

Tracker (``sdu_tracker``, instance ``u_tracker``): the slice ports above with
the direction turned and four fields wide (``req_*``, ``grant_*``,
``revoke_mask``, ``hold_mask``, ``done_*``, ``drained``), the ``released``
mask broadcast to all slices, the ``l2_`` ports of the top, and:

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - port
     - dir
     - bits
     - peer
     - meaning
   * - ``retired``
     - out
     - 8
     - top
     - one-cycle pulse, bit *e*: epoch *e* has retired and its number is free
   * - ``lim_pending``
     - in
     - 6
     - top
     - pending-line limit for unreleased epochs, 1 to 36
   * - ``stall_pending``
     - out
     - 1
     - top
     - a request waits for the reserve or the pending-line limit
   * - ``error``
     - out
     - 3
     - top
     - one-cycle pulses: bit 0 unexpected acknowledgment, bit 1 probe without
       credit, bit 2 request credit overflow

Epochs retire in order. An epoch retires when it is the oldest epoch in
flight, it is released, the next epoch has been released, the tracker holds the
close tokens of all four slices for it, and all four slices have reported it
drained. A drained pulse may come before the close token of its slice. The
tracker then clears its bit in ``released`` and pulses ``retired``. The top
reuses the number only after that pulse, and the path from ``retired`` through
the top to a slice's store input is longer than the path of ``released`` to the
slice, so every slice sees the bit cleared before a store of the reused epoch
arrives.

The tracker applies a slice's ``done`` and ``drained`` before any request of
that slice from the same or a later cycle, so an entry is freed before its line
buffer can come back in a new request. A ``hold_mask`` bit closes a line buffer
only if the buffer is owned after that cycle's grants. A bit for an unowned
buffer is stale, because that buffer was written and freed before the tracker
saw its ``done``, and the slice ignores it.
