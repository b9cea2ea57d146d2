Specification
=============

Balsam-SDU is the store drain unit of one core of a weakly ordered server CPU.
It takes the core's committed stores, two per cycle, gains ownership of their
lines from the L2, merges the stores of each line in a line buffer and writes
the lines into the core's four L1D banks. The chip holds 96 of these units, one
per core. The unit sits between the core's commit stage on its west edge, the
four L1D banks on its east edge and the core's L2 mesh stop on its north edge.
The APB configuration bus and scan enter from the south edge.

The scheme is the usual split between a store buffer and line-sized buffers, as
described in "How do the store buffer and Line Fill Buffer interact with each
other?". A committed store waits until its line is owned, the ownership request
may start long before the store is the oldest one, and stores to one line can
be merged in a line-sized buffer so that the L1 is written once. The answer to
the question whether the L1 cache controller commits the write buffer's stores
in their issue order adds that a store becomes visible at the moment it is
written into an owned line, and that a weakly ordered core may write a later
store while an earlier one still waits for its line. Balsam-SDU uses that
freedom inside an epoch and restores order at fences.

Fences split the store stream into epochs. A store may become visible only
after every store of every earlier epoch is either written to its bank or held
in a line that the unit owns and will not give up. Stores of one epoch reach
the banks in any order, except that stores to one line keep program order.

The unit is built in ASAP7 for 900 MHz (1.111 ns), the speed grade of release
2.0; release 1.1 is the same design for 800 MHz (1.25 ns). Setup is to be
signed off at SS, 0.63 V, 100 C with 5% OCV, and hold at FF as well. The synthesis for
1.111 ns gives 119,614 standard cells and 20 SRAM macros in five partitions of two
kinds, against about 123,000 cells in the plan. The ports, the registers and
every rule that is seen at them are given in the interface specification. This
document describes how the unit keeps them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 16 20 8

   * - level
     - module
     - instances
     - cells, plan
     - cells, synthesis
     - SRAMs
   * - top
     - ``sdu_top``
     - one
     - 7,100 of its own
     - 7,015 of its own
     - 0
   * - tracker
     - ``sdu_tracker``
     - ``u_tracker``
     - 20,000
     - 20,187
     - 0
   * - slice
     - ``sdu_slice``
     - ``u_slice0`` to ``u_slice3``, one master
     - 23,000 each
     - 23,103 each
     - 5 each

The synthesis counts are standard cells, from synthesis for 1.111 ns; the slice's
include the ten clock gates of its SRAM ports. The synthesis summary also counts
the five SRAMs of a slice and the five partition instances of the top, and lists
23,108 and 7,020.

The plan first put the top at about 11,000 cells of its own, from an area
estimate of about 1,700 um2 at the average cell size of control logic. The top
is mostly registers with little logic between them: 3,000 of its 7,015 cells are
scan flops, 1,872 of them in the 16-entry commit buffer. Its cell area came
within 11% of the estimate (1,522 um2), while its cell count came out a third
lower. The planned size of the top is therefore 7,100 cells, the synthesized
count. No logic was added or removed to meet either figure.

The store-queue size ``SQ_ENTRIES`` in the package ``sdu_pkg`` is 33. It moves
the slice's size more than any other parameter, and 33 is the value from 32 to
64 whose slice synthesis comes nearest the planned 23,000 cells. Synthesis of
the RTL of release 1.0 for 1.25 ns gave these slice sizes (SRAMs included, as in the
summary), and 23,108 at 33 for 1.111 ns with the SRAM clock gates:

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - ``SQ_ENTRIES``
     - slice cells
   * - 32
     - 22,273
   * - 33
     - 22,473
   * - 34
     - 24,156
   * - 35
     - 24,173
   * - 36
     - 23,841

The RTL is written for any value from 32 to 64, but the testbench has run at 33
only.

Ordering rules
--------------

Epochs and fences
~~~~~~~~~~~~~~~~~

The top keeps the number of the current epoch, 0 to 7, and reuses the numbers.
A commit slot carries a store, a fence or both. A fence closes the current epoch
and opens the next one before the store of its slot, so that store belongs to
the new epoch. A fence costs neither a slot nor a cycle. At most
``LIMIT_EPOCHS`` epochs are in flight, that is opened and not yet retired. After
a reset the current epoch is epoch 0, and it is released at once.

Steering
~~~~~~~~

Each store goes to slice ``PA[7:6]``, which is also the number of its L1D bank,
so every line belongs to exactly one slice. A slice receives at most one store
per cycle, and its stores arrive in program order. When an epoch closes, every
slice receives a close token for it, whether or not it received stores of that
epoch. Close tokens travel as an 8-bit mask, bit *e* for epoch *e*, ordered
before the store of the same cycle (interface specification, section Partition
ports).

A slice passes its close tokens on to the tracker over its request channel,
behind every request that it made for that epoch. When the tracker holds a
slice's token for epoch *e*, it has therefore counted every request of *e* from
that slice.

Line buffers
~~~~~~~~~~~~

A slice looks up each arriving store among its 32 line buffers by line and
epoch. A store that hits an open buffer joins it. Otherwise the slice allocates
a free buffer and sends one ownership request for it to the tracker, tagged
with the buffer, the epoch and the line. When older buffers of the same line
are still unwritten, the new buffer is linked behind the youngest of them, so
the buffers of one line are written in the order in which they were allocated.

A buffer closes to the lookup in two cases: once its bank write is selected,
and once the tracker reports that a probe is held on its line. A store that
finds the buffer of its line closed allocates a new buffer, linked behind it,
and makes a new request. A held probe therefore waits only for the stores
already in the buffer.

Ownership requests
~~~~~~~~~~~~~~~~~~

The tracker gives each accepted request one of 40 pending-line entries and adds
one to the count of the request's epoch. The entries lie in four banks of ten,
and a bank takes at most one request per cycle (see Tracker). A request of a
released epoch is accepted when the bank offered to its port has a free entry.
A request of an unreleased epoch is accepted only if, in addition, more than
four entries are free and fewer than ``LIMIT_PENDING`` entries are held by
unreleased epochs, both counted with the requests accepted ahead of it in the
same cycle. The reserve of four entries is kept for released epochs, whose
lines always complete. Younger epochs therefore cannot shut out the oldest
ones. The count of entries held by unreleased epochs is taken a cycle late, so
an epoch released in one cycle still counts for one more cycle, which only
delays a request.

The request goes to the L2 with the identifier {epoch, entry}. The
acknowledgment returns that identifier and the L1D way of the line. It counts
only under the rule of the interface specification (section L2 port). The entry
then becomes owned, the count of its epoch drops by one, and a grant with the
buffer and the way goes to the slice.

.. list-table:: Pending-line entry states
   :header-rows: 1
   :widths: 14 56 30

   * - state
     - meaning
     - in its epoch's count
   * - free
     - not in use
     - no
   * - queued
     - accepted or given up, request not yet sent to the L2
     - yes
   * - waiting
     - request sent, acknowledgment not yet received
     - yes
   * - owned
     - acknowledged, line owned until the slice reports done
     - no

Release
~~~~~~~

Epoch *e+1* is released when epoch *e* is released, the tracker holds the close
tokens of *e* from all four slices, and the count of *e* is zero. At that point
every line of every earlier epoch is owned or already written. The release of
*e+1* does not wait for its own requests, and a released epoch can still receive
stores. The tracker broadcasts releases as the 8-bit released-epoch mask. A bit
is set at release and cleared at retirement.

Merging and bank writes
~~~~~~~~~~~~~~~~~~~~~~~

A store is eligible when its epoch is released and its line buffer is owned.
Each slice picks its oldest eligible store in each cycle, reads its data from
the store-data SRAM and writes it under its byte mask into the line buffer. All
stores of one buffer share its epoch and its owned bit. They become eligible
together and are merged oldest first. Where two stores write the same byte, the
later store's data remains.

A line buffer is written to its bank when its epoch is released, it is owned,
none of its stores is left unmerged, and no older buffer of the same line is
unwritten. It is written as one or two 32-byte beats, and a half with no byte
enabled is skipped. The buffer is freed when its last beat is read, and the
slice reports done to the tracker, which frees the entry.

Probes
~~~~~~

The L2 sends a probe when another agent wants a line, and also when it needs a
way of a full L1D set (interface specification, section L2 port, rule 3).
Probes come on two lanes. The tracker matches each probe that it applies
against all 40 entries and treats each matching entry by its state:

* An owned entry of a released epoch holds the probe until the entry is freed.
  The tracker sets the buffer's bit in ``hold_mask``, which closes the buffer to
  new stores if the slice holds it as owned, and the probe is answered after the
  buffer's last beat.
* An owned entry of an unreleased epoch gives the line up. It returns to
  queued, the count of its epoch rises by one, its buffer's bit is set in
  ``revoke_mask``, and the request is sent again.
* A queued or waiting entry does not hold the probe, and neither does a line
  with no entry.

A probe is answered as soon as no matching entry holds it and no earlier probe
of its lane waits. A probe that nothing holds is answered two cycles after it is
at the pins, or in the cycle after the answer of the probe ahead of it in its
lane, whichever is later. A held probe holds back the later probes of its lane
but not those of the other lane. The tracker classifies entries by the released
mask held at the start of the cycle. An epoch that is released in the cycle of
a probe therefore gives its lines up.

The L2 keeps two rules that this depends on (interface specification, section L2
port). It sends no acknowledgment for a line between its probe and the answer. A
line given up is therefore not owned again before the probe is answered. Within
one cycle its acknowledgments are also older than its probes. An acknowledgment
and a probe that meet on an entry of an unreleased epoch in one cycle leave the
entry queued with its count unchanged, and neither a grant nor a revoke is sent.
On an entry of a released epoch the same pair makes the entry owned, and the
entry holds the probe.

Retirement
~~~~~~~~~~

An epoch retires when it is the oldest epoch in flight, it is released, the next
epoch is released, the tracker holds its close tokens from all four slices, and
all four slices have reported it drained. A slice reports an epoch drained once
it has received the epoch's close token and holds no store and no line buffer of
it. The tracker then clears the epoch's bit in the released mask and pulses
``retired``, after which the top may reuse the number. The condition on the next
epoch keeps the chain of releases intact, because the release of *e+1* needs *e*
released. The condition on the oldest epoch makes epochs retire in order, as the
interface specification also states (section Partition ports). Its reason is
given under Decisions from the protocol models.

Cases resolved in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Grants, revokes, hold masks and the released mask reach a slice through the
same number of register stages, so a slice sees them in the order in which the
tracker decided them. Each of them counts in the pick and in the choice of the
bank write in the cycle after it reaches the slice's pins, when it is held in
the slice's input register. The slice resolves these cases in that cycle:

* When a revoke and a release arrive in one cycle, the revoke applies first, so
  the line is not written.
* Two grants for one slice in one cycle both apply, one on each grant lane.
* A store that joins a buffer in the cycle of a grant or revoke for that buffer
  takes the owned bit with the grant or revoke already applied.
* A grant and a revoke for one buffer never arrive in one cycle, because the
  tracker sends neither when an acknowledgment and a probe meet on one entry.

Two more rules keep close tokens moving. A close token is ordered before the
store or request of its cycle and belongs to earlier work. The slice passes the
close tokens of an input item on to the tracker even while the store of the item
waits for a store-queue entry or a line buffer. The tracker records the close
tokens at the head of a request port even while the request beside them waits
for an entry. Without either rule a later epoch that fills the store queue or
the pending-line limit would hold back the token that its own release needs.

Units
-----

Top level
~~~~~~~~~

Commit buffer. Input registers at the ``cmt_`` pins capture both lanes. The
commit buffer holds 16 slots in program order and hands up to two per cycle,
oldest first, to the epoch manager and steering. A credit is returned on
``cmt_credit`` for each slot that leaves the buffer. After a core reset,
``cmt_sdu_ready`` rises once the unit is out of reset, the limits have arrived
from the ``pclk`` domain and ``cmt_core_ready`` has been seen high. The 16
initial credits follow, two per cycle. A slot that arrives while the core holds
no credit is dropped and sets ``ERROR.commit_overflow``.

Epoch manager. It keeps the current epoch number and a mask of the epochs in
flight, each bit set from opening to retirement. A fence at the head of the
buffer opens the next epoch when fewer than ``LIMIT_EPOCHS`` epochs are in
flight and the next number is not in flight. Otherwise the slot waits,
the buffer stops returning credits, and ``STALL_EPOCH`` counts the cycle. Two
fences in one cycle open two epochs when both fit.

Steering. Each store goes to its slice with its epoch. An item on a slice port
is a store, a set of close tokens or both, and costs one of the slice's eight
input credits. When an epoch closes, its bit is added to a pending close mask
of every slice, and the mask leaves with the next item to that slice, or alone
when the slice has a credit and no store to take. Two stores of one cycle for
one slice leave in two cycles, lane 0 first, and the buffer waits for the
second.

APB block. The block runs on ``pclk``. It holds the three limits, clamps each
write to its range, and sends the limits to the ``clk`` domain after each
write, after an APB reset and after each core reset. Accesses to the counters,
the ``ERROR`` bits and ``STATUS`` pass to the ``clk`` domain by a request and
acknowledge handshake. ``STALL_PENDING`` counts the tracker's ``stall_pending``,
and ``STALL_SQ`` counts the cycles in which any slice raises ``stall_sq``.

Reset distribution, scan and clock gates. The top synchronizes both resets and
distributes the core reset to the partitions (see Clocks and resets). It
connects the scan chains. The top-level wires between the partitions carry no
pipeline register, and the release latency needs none (see Pipeline). Wide
register groups that load only on allocation, such as the commit buffer slots
and the store fields of the slice ports, are clock gated.

Tracker
~~~~~~~

Request ports. There is one port per slice. Each takes one item per cycle (a
request, close tokens or both), holds four items, and returns a credit on
``req_credit`` for each item that leaves. Requests of one port are accepted in
order, and a refused request waits at the head of its port. Up to four requests
are accepted per cycle, one per port. A slice's done and drained reports do not
queue behind its requests and are applied before them.

Pending-line entries. There are 40 entries in four banks of ten, each with the
line address (``PA[45:6]``), the epoch, the line buffer and the state of the
table above. The slice is ``PA[7:6]`` of the line. Entry *i* of bank *b* is
entry 10\ *b* + *i* in the L2 identifier. Each bank registers one free entry as
its candidate a cycle ahead, and an entry that done frees can be the candidate
of the next cycle. The banks are offered to the ports a cycle ahead as well:
ports that hold an item come first, in rotating order, and each is offered the
next bank with a free entry. A bank therefore takes at most one request per
cycle. The offers use the state of the cycle in which they are made, so an
offered bank may have no candidate left, and the request then waits.

Each bank offers one request to the L2 per cycle: one of its queued entries,
or else the entry that it allocates in that cycle. A new entry thus goes to the
L2 in its allocation cycle when its bank holds no queued entry. A bank that
holds no queued entry reports the epoch of the request offered to it in that
cycle, whether or not that request is accepted. The queued
entries of the oldest epoch that has one in the bank form the bank's class,
and the bank offers them in rotating order. The class is found from the
registers of the previous cycle, with the entry allocated in that cycle
included, so that the search adds nothing to the send path. When the class has
just been sent and the next is not yet known, the bank offers another queued
entry without order for one cycle. The epochs rank by age from the oldest
epoch in flight, which the epoch counters give.

The two request lanes take the offers in order of their epoch's age, an offer
without order last, and in rotating order among equals. A lane that holds one
credit takes only an offer of the oldest epoch that any bank reports waiting,
so the last credit of each lane is kept for it. A lane with more credits takes
the next offer in order. A lane holds at most 15 credits.

Epoch counters and release. Eight counters hold the number of queued and waiting
entries of each epoch. In one cycle a counter takes up to four accepted
requests, up to two counted acknowledgments and up to two revokes, one for the
probe of each lane, and its zero detect feeds the release of the next epoch in
the same cycle. The tracker also keeps, per epoch, which slices' close tokens
and drained reports it has received. A drained report can reach the tracker
before the slice's close token, which waits behind the slice's requests in the
port. It drives the released-epoch mask from a register and pulses
``retired``.

Acknowledgment lanes. Two acknowledgments are accepted in every cycle, lane 0
first. Each is checked against its entry. A counted acknowledgment produces a
grant on one of the two grant lanes of the entry's slice. Any other
acknowledgment is dropped and pulses ``error`` bit 0, which sets
``ERROR.unexpected_ack``.

Probe lanes. Each of the two probe lanes has its own input register and a
queue of three probes. A probe that arrives while its lane is busy, because the
lane holds a probe or its queue is not empty, enters the queue. A lane applies
at most one probe per cycle, from the head of its queue or else from its input
register, and none while it holds a probe. An applied probe's line is compared
with all 40 entries in one cycle, and the matching entries are treated as
described under Probes. The probes of both lanes in one cycle are applied
together. Each entry has a hold flag for each lane, so one entry can hold the
probes of both lanes, and a lane's held probe is answered when no entry holds
that lane's flag. An entry that the probes of both lanes give up in one cycle
is revoked, and counted in its epoch, once.

Each lane has four probe credits. After the tracker has seen
``l2_agent_ready`` high, it returns the four initial credits of each lane in
four consecutive cycles, one per lane in each, and after that a lane's credit
in each cycle in which it answers a probe of that lane. A lane returns at most
one credit per cycle, so the credit of a response that falls in one of the four
initial cycles follows in the first later cycle in which the lane answers no
probe. A probe that arrives on a lane without a credit is dropped and sets
``ERROR.probe_overflow``.

Slice
~~~~~

Input FIFO. Items from the top are captured at the slice's pins and held in a
FIFO of eight items, which returns a credit on ``st_credit`` for each item that
leaves. A store leaves the FIFO when it has a store-queue entry and, if it
needs one, a line buffer. It takes an entry only while fewer than ``lim_sq``
entries are in use. While a store waits for either, ``stall_sq`` is high. An
item that makes a request or carries close tokens also needs a request credit.
A credit returned on ``req_credit`` can be spent in the cycle after it reaches
the slice's pins, so the four credits carry one item per cycle. The slice has
no request queue. Its request output register loads only when the item leaves
the FIFO.

Lookup. The store's line and epoch are compared with those of the 32 line
buffers. A hit on an open buffer adds one to the buffer's count of unmerged
stores. A miss allocates the lowest free buffer, links it behind the youngest
unwritten buffer of the same line if there is one, and sends a request with
``req_epoch``, ``req_buffer`` and ``req_line``. A store's bytes are added to
the buffer's byte enables when it is merged.

Store queue. The queue holds ``SQ_ENTRIES`` stores. Each entry holds its line
buffer, the word within the line (``PA[5:3]``), the byte mask, its epoch as a
one-hot vector, a valid bit and an owned bit. A new store takes the lowest free
entry, and its data goes to the store-data SRAM at the address of that entry.
An age matrix records for each pair of entries which is older. Valid and owned
are registers, and a grant or revoke sets or clears the owned bit of every
entry of its buffer. An entry is eligible when it is valid, the released mask in
the slice's input register has the bit of its epoch, and it is owned with the
grants and revokes in the input registers applied. The pick takes the entry for
which no older entry is eligible, encodes it and presents its index as the SRAM
read address, all in one cycle. An entry is reused only after its data has been
read.

Line-buffer table. Each of the 32 entries holds the line (``PA[45:8]``, since
``PA[7:6]`` is the slice), the epoch, the owned bit, the L1D way, the count of
unmerged stores, 64 byte-enable bits, the link to an older buffer of the same
line, which halves hold merged bytes, and whether the buffer is open, held or
selected for writing.

Line-buffer data. The data of the 32 line buffers is held in four SRAMs. The
8-byte word *w* of line buffer *n* lies in SRAM *w* mod 4 at address 2\ *n* +
*w*/4 (integer division). One address across the four SRAMs is therefore one
32-byte beat, half *h* of buffer *n* at address 2\ *n* + *h*. A merge writes one
word into one SRAM under the store's byte mask.

Bank stage. The stage chooses one buffer at a time among those that may be
written, in round-robin order, and the choice closes the buffer to the lookup
of the same cycle. The stage reads the four SRAMs at the beat's address, and in
the next cycle drives disabled bytes as zero, computes the byte parity and loads
the bank output register. Halves with no byte enabled are skipped. With the read
of the last beat the buffer is freed, the buffer linked behind it may be
written, and done is sent, so ``done_valid`` is at the slice's pins one cycle
before the last beat is at the bank pins. A beat that has been read always
leaves.

The stage issues a read, first or second half, only while the input register of
``bank_ready`` holds a high value. The register sees a low ``ready`` in the
cycle after the pins do, so only the beats read in the cycle in which ``ready``
first falls at the pins and in the cycle before can still follow it, at most
two, and the bank's room for two beats takes them (interface specification,
section L1D bank ports). The slice has no skid buffer behind the
ready and never holds back or reorders a beat.

Pipeline
--------

Three paths are fixed by the architecture, and none of their loops can be split
into stages.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - path
     - loop
     - contents of the one cycle
   * - slice oldest-eligible pick
     - pick, clear, pick
     - the match of the registered grants and revokes against each entry's
       buffer, the AND of the registered released mask with each entry's
       one-hot epoch, the age-matrix reduction, the one-hot to index encode,
       and the store-data SRAM read address
   * - tracker epoch count
     - count, count
     - up to four requests per epoch, two acknowledgments whose epoch comes
       from their identifier, up to two revokes from the probes of the two
       lanes, the zero detect and the release of the next epoch
   * - acknowledgment to first bank write
     - none
     - eight cycles at most, in the table below

.. list-table:: Release latency
   :header-rows: 1
   :widths: 10 22 68

   * - cycle
     - where
     - step
   * - 0
     - top pins, tracker
     - acknowledgment at the ``l2_`` pins, captured by the tracker's input
       register
   * - 1
     - tracker
     - entry check, count update, zero detect, released-mask output register
   * - 2
     - top wires, slice
     - released mask captured by the slice's input register
   * - 3
     - slice
     - pick, store-data SRAM read address
   * - 4
     - slice
     - store data read, masked write into the line-buffer SRAMs
   * - 5
     - slice
     - line-buffer SRAM read address of the first beat
   * - 6
     - slice
     - read data, parity, bank output register
   * - 7
     - top pins
     - first bank write valid at the ``bankk_`` pins

The latency is measured in the case defined in the interface specification
(section Release latency). The acknowledgment brings the count of epoch *e* to
zero, and the first line buffer of epoch *e+1* in the slice is owned, holds one
store and has its bank ready, with no other traffic. The figure is the
difference between the cycle numbers of the two events, seven in the table, and
``test=latency`` measures seven on the RTL. The top has no pipeline register on
the release broadcast, and the routed layout needs none (see Top-level buses),
so the eighth cycle is spare. Each further store merged into that line buffer
before its write adds one cycle, because a slice merges one store per cycle
and a buffer is written only after its last store is merged. A line with eight
stores therefore gives its first beat in cycle 14.

.. list-table:: Figures measured by the testbench
   :header-rows: 1
   :widths: 16 44 22 18

   * - run
     - figure
     - target
     - measured
   * - ``test=workload``
     - committed stores per 1,000 cycles, with two stores per cycle to
       different slices, eight stores per line, a fence every 64 stores,
       acknowledgments 12 cycles after their requests and banks always ready
     - at least 2,000
     - 2,000
   * - ``test=latency``
     - release latency in the case above, in each slice
     - at most 8
     - 7 (9 with three stores in the line)
   * - ``test=new_line``
     - stores per 1,000 cycles with one store per line, same L2 latency
     - at least 1,676, a known limit below 1,905 (see Known limits)
     - 1,693
   * - ``test=full_l1d``
     - committed stores per 1,000 cycles in the sustained workload above, with
       every L1D set full
     - at least 2,000
     - 2,000
   * - ``test=full_l1d``
     - stores per 1,000 cycles with two stores per line and every L1D set full
     - at least 2,000
     - 2,000
   * - ``test=full_l1d``
     - stores per 1,000 cycles with one store per line and every L1D set full
     - at least 1,676, a known limit below 1,905
     - 1,688

The throughput figures hold with every L1D set full as well, when each new line
takes its way through a probe (interface specification, section L2 port, rule
3). The last three rows measure them in that case. The figures of
``test=workload`` and ``test=new_line`` are measured over cycles 1,000 to 5,000
of the stream, and those of the first three rows come from the RTL.
``test=latency`` also measures seven cycles on the routed netlists of slice-12,
tracker-08 and top-20 simulated together (see Netlist simulation). The
sustained workload also provides the switching activity for the power
analysis.

Memories
--------

Each slice has five ``fakeregfile_64x64`` macros (64 words of 64 bits, one read
and one write port with separate clocks, a bit write mask, 8.36 x 28 um, pins on
one long edge on M4). One holds the store data, 64 words for up to 64
store-queue entries (33 are used), written with the full mask. Four hold the
line buffers, 32 lines of 64 bytes, written under the byte mask of each store.
Both clocks of every macro are ``clk``, each gated by its port's enable inside
the wrapper, so that a macro's clock pins, which take most of the unit's power,
toggle only in the cycles that read or write it. ``scan_mode`` holds both
clocks on.

Every macro sits behind the wrapper ``sdu_sram_64x64``. The testbench uses a
behavioural model of the macro, written for the project with the LEF's pin
names. The model reads on the read clock. A read of an address that is written
at the same edge returns the old word, and the design never depends on that
case. The SRAM contents are not reset. Bytes that a line buffer has not written
since its allocation may hold old data, and they are driven as zero at the bank.

The macro has typical Liberty data only. Sign-off derates its delays by 10%
(late 1.10, early 0.90) at both corners, and every figure that rests on the
macro's timing is an estimate. This covers the paths through the store-data read
and the line-buffer read. The fourth and sixth cycles of the release latency
table are therefore estimates at SS. The IR-drop analysis assumes 1.5 mW per
macro.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` (900 MHz) enters at the middle of the west edge. The partitions' clock
pins sit on their west edges, at the same place in each slice. Each partition
builds its own tree from its clock pin, and the clock gates of the SRAM ports
are sinks of the register tree of their slice. The partition's timing view gives the mean clock
arrival at its registers as its clock tree path.

The top builds one tree from ``clk`` to its own registers, its clock gates and
the five partition clock pins. The tree builder balances each partition pin by
the clock tree path of the partition's view, so it reaches the pin earlier by
the partition's own insertion and the partition's registers line up with the
top's. Paths between the levels therefore see no systematic skew, and no
buffer stages are added at a partition pin after the tree. The skew bound of
the tree builder is 20 ps at the top and 30 ps in the partitions. The top's
clock nets are routed on M5 to M7.

Clock gates are ``ICGx*`` cells behind the wrapper ``sdu_clock_gate``, with the
test enable driven by ``scan_mode``. Each of the top's clock gates drives a
gated tree across the west strip, and the flow sizes them to ``ICGx4`` before
the tree is built, because with ``ICGx1`` routing made the gated registers later
than the tree builder had them. The top's scan chains are stitched again once
the tree stands (see Modes).

The insertion delays below are the mean clock arrival at each level's
registers, measured by sign-off on the routed layouts of release 2.0 in its
release build clean-04.

.. list-table::
   :header-rows: 1

   * - level
     - mean insertion at SS
     - at TT
     - at FF
     - run
   * - ``sdu_slice``, from its clock pin
     - 174.8 ps
     - 129.1 ps
     - 104.7 ps
     - slice-13
   * - ``sdu_tracker``, from its clock pin
     - 177.6 ps
     - 133.2 ps
     - 109.6 ps
     - tracker-10
   * - ``sdu_top``, from ``clk``
     - 248.1 ps
     - 188.0 ps
     - 156.2 ps
     - top-22

In top-22 the top's 2,904 ``clk`` registers see the edge between 235.8 and
266.9 ps at SS, a spread of 31.1 ps against the tree builder's bound of 20 ps
(27.0 ps at FF). The figures in this paragraph and the table come from the
clock report of top-22 and from a timing of the same routed layout with its
extracted parasitics, which gives the report's arrival at every register and
gate to within 0.2 ps. Of the registers, 2,440 lie behind the top's 23 clock
gates. The 16 gates of ``u_commit`` and the four of ``u_steer`` stand together
at the west end of the second channel, each within 1 to 10 um of the centroid
of its 117 or 118 registers, which span 150 to 180 um of the west strip. Each
gate drives one buffer and 3 to 9 leaf buffers below it. The arrival follows
the gate and the leaf buffer that drive a register, not its place: the driving
gate accounts for 64% of the variance of the arrivals and the leaf buffer for
97%, a fit on x and y for 7%, and the earliest and latest registers lie about
6 um apart.

The late end is set by ``u_steer`` gates 1 to 3. The tree reaches them at
169.8 to 173.1 ps through six buffer stages and a trunk that runs south to
y 102 um and back, 20 ps after the commit gates beside them. Their routed trees
below the gate take 65.0 to 69.7 ps, against 70.3 to 75.9 ps under the commit
gates, so the offset is not taken back, and their 354 registers arrive 14 to
15 ps after the mean of the ungated ones (243.7 ps). The early end is set by
106 ungated registers at the north end of the strip and in the third and
fourth channels, whose four leaf buffers stand one stage nearer the root and
see the edge at 205 to 206 ps against 210 to 219 ps for the other ungated
leaves.

.. list-table:: ``clk`` arrival in top-22 at SS by group, ps
   :header-rows: 1

   * - group
     - registers
     - edge at the gate
     - gate to register
     - arrival
   * - ungated, eight buffer stages
     - 106
     - none
     - none
     - 235.8 to 245.2
   * - ungated, nine buffer stages
     - 358
     - none
     - none
     - 239.9 to 250.3
   * - 13 commit gates, two levels below
     - 1,521
     - 149.1 to 152.2
     - 70.3 to 75.9
     - 236.9 to 261.8
   * - 3 commit gates, three levels below
     - 351
     - 140.9 to 141.5
     - 88.8 to 92.9
     - 239.2 to 257.4
   * - 3 counter gates
     - 96
     - 197.2 to 197.5
     - 30.3 to 32.4
     - 244.4 to 249.2
   * - steer gate 0
     - 118
     - 162.8
     - 67.8
     - 241.8 to 255.9
   * - steer gates 1 to 3
     - 354
     - 169.8 to 173.1
     - 65.0 to 69.7
     - 247.2 to 266.9

A new layout would gain little from the gates' sizes or places, because each
gate drives one buffer and already stands at the centroid of its registers.
Balancing the gated branches on their routed delays is estimated to bring the
spread to about 23 ps, since one gate's registers still lie up to 19.8 ps apart.
One copy of each gate for each of its 101 gated leaf buffers, placed at that
leaf, would put the long wires into the ungated trunk that the tree builder
balances, and is estimated at 11 to 15 ps, since the ungated tree of top-22
holds its own 464 registers within 14.6 ps. A clock-net rule alone is estimated
to move the late registers by 2 to 5 ps. These estimates move the routed
arrivals of top-22 by group and are not results of a layout. The top is not
laid out again in release 2.1, whose spare stage leaves its clock tree as it is.

``pclk`` (100 MHz, asynchronous to ``clk``) is used only by the APB block.
Every crossing between the two clocks goes through a two-flop synchronizer
behind the wrapper ``sdu_sync``. Multi-bit values cross with a request and
acknowledge handshake and are held stable while the request is high. The
crossings are:

* The limits go from ``pclk`` to ``clk`` after each write and after each reset
  of either domain.
* Register accesses to the ``clk`` domain carry their address and write data
  over, and their read data and completion come back.
* The core reset state goes from ``clk`` to ``pclk``, so that the APB block can
  answer with ``apb_pslverr`` while the core is in reset.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asynchronous at the pins. Each is synchronized in
its own domain by a two-flop ``sdu_sync``, so the start and the end of a reset
both follow the pin by two cycles of the domain's clock, and the clock must run
during a reset. All logic uses synchronous, active-low reset, because the scan
flops of ASAP7 have no asynchronous reset. In ``scan_mode`` the pin resets
bypass the synchronizers.

The synchronized core reset passes through one shared register stage and then
one stage per destination. Each partition registers its ``rst_n`` once more,
so the partition's reset tree starts at a register of its own, and the top's
own copy passes through a matching second stage. The top and every partition
therefore leave reset in the same cycle, five ``clk`` edges after the pin (two
synchronizer stages, the shared stage, the destination stage, and the
partition's register or the top's second stage). ``rst_n`` must
stay low for at least eight ``clk`` cycles and four ``pclk`` cycles, and
``presetn`` for at least four ``pclk`` cycles, with both clocks running.
``rst_n`` also resets this core's agent in the mesh stop, so nothing crosses
the L2 port during a core reset and no identifier from before it returns
(interface specification, section L2 port, rule 4).

The two resets can be asserted alone. The visible behaviour is given in the
interface specification, section Resets. Inside the unit it works as follows.

Core reset alone. The ``clk`` domain clears every store, line buffer, entry,
epoch, counter and error bit, and no port accepts a transfer. ``cmt_sdu_ready``
and ``l2_sdu_ready`` are low, and no credit is returned. The APB block sees the
core reset through its synchronizer. It completes limit accesses as usual and
answers accesses to ``clk``-domain registers with ``apb_pslverr``. A
``clk``-domain access in progress when the reset starts is completed with
``apb_pslverr`` as well. When the reset ends, the limits are sent again, and the
commit credits are returned only after they have arrived.

APB reset alone. The ``pclk`` domain returns the limits to their defaults and
abandons an access in progress. The ``clk`` side of a handshake sees the request
fall and returns to idle. The ``clk`` domain keeps working with its current
limits until the defaults arrive.

Limits
~~~~~~

Each limit is clamped on write to its range in the interface specification
(section Registers). The ranges keep the unit live:

* ``LIMIT_EPOCHS`` is at least 2, because an epoch retires only after the next
  one is released, and with one epoch in flight no next epoch could open.
* ``LIMIT_PENDING`` is at least 1, so that requests of unreleased epochs can
  be accepted at all. Its top value of 36 is the 40 entries less the reserve of
  four, which stops unreleased requests at 36 in any case.
* ``LIMIT_SQ`` is at least 1, so that a slice can always take a store. Its top
  value is ``SQ_ENTRIES``.

A lowered limit stops new work and never drops work in flight. The new value
takes effect in the ``clk`` domain when its handshake completes.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 14 28

   * - mode
     - ``clk`` period
     - ``pclk`` period
     - ``scan_en``
     - ``scan_mode``
     - port delays
   * - ``func``
     - 1.111 ns
     - 10 ns
     - 0
     - 0
     - by interface, see Port budgets
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - 5 ns on every port

The scan controls are held at these values by case analysis in each mode. Scan
chains are built per partition and per clock domain and stitched by location,
and no chain ends on the first stage of a synchronizer. The top has seven chains
(interface specification, section Scan and clocks). In ``func`` the scan outputs
are held low by ``scan_en``. The RTL holds plain flops and ties the chain
outputs of each level's own registers low. The flow turns every flop into its
scan twin at the floorplan and stitches the chains by location after global
placement. Once the top's clock tree is built, the top's chains are stitched
again group by group, a group being the registers under one buffer of the tree.
The two registers of a link then share their clock path down to that buffer, so
few links need a hold buffer.

Floorplan
---------

The die is a rectangle twice as tall as wide, fixed at RTL freeze. The
partitions are stacked from north to south: tracker, slice 0, slice 1, slice 2,
slice 3, all of one width. The channels between them are at most 12 um wide. A
strip along the west edge holds the top's logic over the full height: the commit
registers and buffer at the height of the commit pins, steering, the epoch
manager and the top's clock tree. The epoch manager is held in the part of the
strip beside slice 0 and the tracker, near the tracker's ``retired`` pins. A
band along the south edge holds the APB block, the reset synchronizers and the
scan ports.

The outline is derived from the synthesized netlists (see Area and die) and
was last written for placed-08. All figures are in um, and origins are lower
left corners in the die.

.. list-table:: Outline
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - size
     - origin
     - utilization
   * - die
     - 176.64 x 353.28
     - 0, 0
     -
   * - tracker
     - 161.838 x 37.8
     - 12.096, 312.96
     - 49.6%
   * - slice 0
     - 161.838 x 64.8
     - 12.096, 237.312
     - 52.0%
   * - slice 1
     - 161.838 x 64.8
     - 12.096, 161.664
     - 52.0%
   * - slice 2
     - 161.838 x 64.8
     - 12.096, 86.016
     - 52.0%
   * - slice 3
     - 161.838 x 64.8
     - 12.096, 10.368
     - 52.0%

The west strip is 12.096 um wide, the four channels are 10.848 um each and the
south band is 10.368 um high. East of the partitions 2.706 um remain to the die
edge, and north of the tracker 2.52 um. The utilizations are those of the
synthesized cells, with scan flops, before placement.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 12 76

   * - level
     - edge
     - ports
   * - top
     - west
     - ``cmt_*``, with ``clk`` and ``rst_n`` at mid-height
   * - top
     - east
     - ``bank0_`` to ``bank3_``, each at the height of its slice, bank 0
       northmost
   * - top
     - north
     - ``l2_*``, above the tracker
   * - top
     - south
     - ``apb_*``, ``scan_*``, ``pclk``, ``presetn``
   * - tracker
     - north
     - ``l2_*``
   * - tracker
     - south
     - slice ports (``req_*``, ``grant_*``, ``revoke_mask``, ``hold_mask``,
       ``released``, ``done_*``, ``drained``)
   * - tracker
     - west
     - ``clk``, ``rst_n``, ``retired``, ``lim_pending``, ``stall_pending``,
       ``error``, scan
   * - slice
     - west
     - ``clk``, ``rst_n``, ``st_*``, ``lim_sq``, ``stall_sq``, scan
   * - slice
     - north
     - tracker ports
   * - slice
     - east
     - ``bank_*``, in the order of the top's ``bankk_`` pins

Each slice's bank pins face the top's pins of its bank and are connected by
straight stubs. The tracker's slice ports are reached by the top's north-south
buses, which drop to each slice's north edge in the channel above it. All four
slices have the same pin positions. On the slice's north edge each bit has a
slot, 0.768 um from the next. The tracker places slice *k*'s copy of that bit
*k* steps of 0.192 um east of the slot, and the shared ``released`` mask in
slice 0's place, so each wire runs straight down and jogs at most 0.576 um.

Inside a slice, data flows from west to east. The store input and the store
queue are on the west side. The four line-buffer SRAMs stand in two columns
toward the east, two macros high with their long edge north to south. The west
column faces west into the merge logic and the east column faces east into the
bank stage, a 16 um strip along the east edge. The store-data SRAM stands west
of the merge logic and faces it.

Layers. The partitions route M1 to M6. A third of their M6 tracks is left free
for the top, as routing blockage bands of at least 32 tracks in every 96, which
the partition's abstract shows as open. The bands are widened so that they cover
a third of the height: ten bands of 34 tracks in a slice and six of 33 in the
tracker. The top routes up to M7, with its north-south buses over the slices on
M7 and its east-west crossings on the free M6 bands. M8 and M9 carry the top's
power grid, and M7 stripes connect it to the partitions' M6 power pins.

Cells. At most 28% of the cells of each level are SLVT. The synthesis uses
5.0% in the slice, 3.9% in the tracker and 0.3% in the top. The partitions are
sized for 52% utilization (slices) and 50% (tracker), which the outline meets
at 52.0% and 49.6%.

Every level is routed and signed off. Before routing, the placements below met
the clock at SS with 5% OCV and 40 ps of setup uncertainty, with scan flops in
place and the RTL's clock gates, on ideal clocks:

.. list-table:: Placed timing
   :header-rows: 1
   :widths: 16 16 22 24 22

   * - level
     - run
     - worst setup slack (ps)
     - on global routes (ps)
     - congestion markers
   * - slice
     - slice-06
     - 152.5
     - 130.1
     - 7
   * - tracker
     - tracker-03
     - 111.0
     - 55.6
     - 9
   * - top
     - top-09
     - 141.1
     - 119.2
     - 4

Hold at the placed top missed by 6.6 ps on the commit inputs (-548.2 ps in all
in top-09), because nothing is repaired before the clock tree.

Power
-----

Static IR drop is at most 3% per rail. Because the drops of the two levels add
at every cell of a partition, the limit is shared as 2% for the top's grid and
1% inside each partition. At the 0.63 V of the slow corner these are 12.6 mV
and 6.3 mV.

The analysis assumes 1.5 mW per SRAM, 7.5 mW per slice and 30 mW for the 20
macros. The power of the logic comes from the activity of the sustained
workload.

Spare cells
-----------

Releases 2.1 and 3.0 hold spare cells in the base layers of every level, so that
a late functional fix of a few to some tens of gates can be made in the metal and
via layers alone. The spares are seeded into free sites of each routed layout,
where fill stood, after routing. Every routed cell keeps its master, place and
orientation, the tie nets are routed incrementally, the fill is put
back around the spares, and each level's finish, GDS and views are written
again. The slice master carries its spares into all four placements.

Each cluster holds spares of eight kinds and one ``TIELOx1`` tie cell. Every
input of a spare, a spare flop's ``CLK``, ``D``, ``SE`` and ``SI`` included, is
on the net of its cluster's tie cell, and every output is unconnected, so no
spare switches, none is a clock-tree sink and none loads the design. Regular
clusters hold RVT cells and dense clusters SLVT cells.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a regular cluster
     - in a dense cluster
   * - ``inv``
     - ``INVx2``
     - 2
     - 1
   * - ``buf``
     - ``BUFx4f``
     - 2
     - 1
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - 1
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - 1
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - 1
   * - ``oai22``
     - ``OAI22x1``
     - 1
     - 1
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - 1
   * - ``dff``
     - ``SDFHx1``, the design's scan flop
     - 1
     - 1

A spare is named ``spare_<cluster>_<kind>_<n>`` and a tie cell
``spare_tie_<cluster>``, where the cluster is ``rNNN`` (regular) or ``dNNN``
(dense). Scan insertion, stitching and reordering, the scan chain check and
the constraint guard leave every ``spare_*`` cell out by name, and the spares
and their tie nets are marked ``dont_touch``, so that repair, resizing and
buffering leave them alone. The scan chains keep the order and lengths that
they have without the spares. A register that an ECO takes from the spares
either joins a chain in metal, with the new length given by its change set, or
stays out of the chains and is listed.

Reach
~~~~~

Reach is the Manhattan distance from a point to the centre of the nearest spare
of a kind, as a new wire would run. An ECO gate with its new wire costs about
60 to 85 ps at SS at 20 um with RVT cells: about 4 fF of wire and pin, 51 to
66 ps of cell and 10 to 20 ps more on the original driver. That is more than
the least setup slacks of release 2.0 at SS (+51.0 ps in the slice, +36.7 ps in
the tracker), so a 20 um reach serves only logic with ample slack. At 5 um the
wire and pin load falls to about 1.5 fF, and an SLVT cell is about a third
faster than its RVT twin, which brings the cost to an estimated 30 to 45 ps.
Every point of each level's standard-cell area therefore lies within 20 um of a
spare of every kind, and every cell whose 2.0 setup slack at SS is under 80 ps
lies within 5 um of an SLVT spare of every kind. A fix on logic with less than
about 45 ps of slack can still miss timing and must then be reported as such.

The stage times the routed level at SS with its own extraction, whose least
slacks read 13 to 37 ps below sign-off's, so the set of cells under 80 ps is
the larger one. Dense clusters are placed on a lattice of 3.3 um pitch turned
by 45 degrees, at each lattice point within 3.3 um of such a cell, then one
cluster at a time at the cell farthest from its farthest kind until each is
within 4.5 um. Regular clusters then go at the point of the rows farthest from
its farthest kind until every point is within 19.5 um. Each spare takes the
free site nearest to its point, in place of fill, and a point that a cluster
of its own cannot bring into reach gets none and is reported. The project's
spare check measures the reach by kind over sample points every 1 um along
the middle of each row, and the dense reach from the centre of each listed
cell.

The table gives the spares of release 3.0 in the layouts of slice-14 (2.1's slice),
tracker-12 and top-24 (``make spares`` in the working checkout, run record probe-01),
which the release build clean-06 laid out again byte for byte. In 3.0 the tracker and the
top are laid out anew and the stage seeds their spares into the sites that their routing
left free, as it does for the slice.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdu_slice``
     - ``sdu_tracker``
     - ``sdu_top``
   * - cells under 80 ps at SS, by the stage's timing
     - 1,192
     - 11,351
     - 51
   * - dense clusters, SLVT
     - 110
     - 359
     - 14
   * - regular clusters, RVT
     - 15
     - 0
     - 71
   * - spares of each of ``inv``, ``buf``, ``nand2``, ``nor2``
     - 140
     - 359
     - 156
   * - spares of each of ``aoi22``, ``oai22``, ``xor2``, ``dff``
     - 125
     - 359
     - 85
   * - spares in all, and tie cells
     - 1,060 and 125
     - 2,872 and 359
     - 964 and 85
   * - spares against the level's placed logic cells
     - 4.03%
     - 9.40%
     - 6.26%
   * - utilization without and with the spares
     - 55.91%, 57.41%
     - 70.44%, 77.54%
     - 82.23%, 82.44% of the core with the partitions
   * - SLVT share of cells without and with the spares
     - 9.12%, 12.33%
     - 7.12%, 16.00%
     - 7.07%, 7.39%
   * - largest reach of a kind over the rows
     - 19.05 um (``oai22``)
     - 13.80 um (``nor2``)
     - 24.96 um (``dff``), 19.09 um (``oai22``) for the others
   * - largest reach of an SLVT kind from the logic under 80 ps
     - 4.48 um
     - 8.53 um (``dff``), 4.54 um (``inv``), 5.32 to 6.05 um for the others
     - under 5 um

The plan expected about 560 spares in the slice, 480 in the tracker and 300 at
the top, and under one point of utilization at each level. The logic under
80 ps is larger than that estimate assumed. In the tracker of 3.0, with its two
probe lanes, 11,351 of its 30,311 listed cells lie under 80 ps, so the dense
clusters cover the whole tracker and take 7.1 points of utilization. At 70.4%
without them, the rows along the north edge beside the probe lanes' input
registers have no free sites left, and seven kinds of the dense clusters miss
the 5 um reach there. At the top, the channels, the west strip and the south
band are narrow, so a regular cluster covers less area than in a partition.

At the top, the spare flops miss the 20 um reach in the east strip beside the
slices' bank ports, where the nearest spare flop is up to 24.96 um away. The
strip is 1.62 um wide (30 sites) and holds the bank ports' buffers, and in the
stretches beside the bank ports only 2 to 4 rows of about 180 have the 25 free
sites that an ``SDFHx1`` takes. The other seven kinds reach the strip. Both
misses stand open with their figures.

Metal-only ECOs
~~~~~~~~~~~~~~~

A late fix is made as a change set on the routed database of the release with
its spares, by ``make eco-metal``. The change set holds the RTL and test patches,
which make applies to a copy of the tree, and the netlist edits that map the
change onto named spares. The stage connects the spares, adds, removes, moves
and resizes no cell and adds no buffer, routes the changed nets again and writes
the level's GDS, DEF, netlist, abstract and timing views. It stops on a spare
that is absent, already used, of another kind, left with an open input, or
farther than 20 um from the nearest cell of the design that it joins. The
change set's sign-off keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``
and ``outline`` against the release's routed DEF, and compares the ECO netlist
with the patched RTL. The integration notes tell how a change set is made.

Two rehearsals prove the stage. They are not part of any release.

* In the slice, ``eco/slice_stream`` bounds how long a stream of stores into one
  owned line can hold back that line's bank write. A four-bit count of the
  stores that join owned buffers is cleared whenever the bank stage selects a
  write, and once it reaches 15 the next store waits, counted in ``STALL_SQ``,
  until a write is selected, after which it takes a new buffer linked behind the
  old one. Its case ``test=stream`` streams 160 stores into one line and fails
  on the release's RTL, where the line is written only after the stream. The
  change takes 28 dense SLVT spares, four of them flops, and reads the store
  condition at net ``net2599``, whose setup slack at SS was 66.7 ps in 2.0 by the
  stage's timing.
* At the top, ``eco/top_ready`` takes ``cmt_core_ready`` as high only when it
  was high in two successive cycles, so a one-cycle pulse cannot raise
  ``cmt_sdu_ready`` and start the credit return. Its case ``test=core_ready``
  gives such a pulse after power-on and after a core reset, and fails on the
  release's RTL. The change takes three regular spares, one of them a flop.

The flops that the rehearsals take stay out of the scan chains, whose lengths
are unchanged: ``spare_d065_dff_0``, ``spare_d107_dff_0``, ``spare_d084_dff_0``
and ``spare_d109_dff_0`` in the slice, and ``spare_r035_dff_0`` at the top.

Derived sizes and margins
-------------------------

The areas in this section come from the synthesized netlists, and the outline
from the floorplan script's run for placed-08. Wire delays, track counts and
cycle counts are estimates unless a run is named.

Area and die
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 14 14 30

   * - level
     - cells
     - cell area
     - SRAM area
     - utilization
     - placement area
   * - slice
     - 22,468
     - 4,282.5 um2
     - 1,170.4 um2
     - 52%
     - 10,486 um2
   * - tracker
     - 18,621
     - 3,031.4 um2
     - 0
     - 50%
     - 6,063 um2
   * - top
     - 7,081
     - 1,522.1 um2
     - 0
     - 12.3%
     - 12,419 um2 of core outside the partitions

The cell areas are the LEF areas of the synthesized cells, with every flop
counted as its scan twin. They come to about 0.19 um2 per cell in the slice,
0.16 um2 in the tracker and 0.21 um2 in the top, against the plan's 0.16 um2
and 0.125 um2. The SRAM area is five macros of 8.36 x 28 um (234 um2 each). The
placement area is the cell and SRAM area divided by the utilization.

The four slices and the tracker need 4 x 10,486 + 6,063 = 48,007 um2. With a
partition width *p*, the die is *p* + 14.5 um wide (west strip 12.1 um and a
2.4 um gap at the east edge) and must be twice as tall. Its height holds a
2.4 um gap at the north edge, the tracker, four channels of 10.8 um, four
slices and a south band of at least 9 um:

   2 (*p* + 14.5) = 54.6 + 48,007 / *p*

This gives *p* = 161.5 um. The partition heights must then fall on the 0.54 um
row pairs, the width on the 0.054 um sites and the origins on a 0.192 um grid
on which the M4 to M7 tracks of partition and top coincide. The floorplan
script widens *p* one site at a time until the stack fits. At *p* = 161.838 um
the slices come to 64.8 um and the tracker to 37.8 um, and the die, rounded up
to the origin grid, to 176.64 x 353.28 um (62,403 um2). The rounding leaves
10.848 um channels and a 10.368 um south band. A slice of 64.8 um holds two
28 um macros stacked with 8.8 um for keep-outs and rows. A die 160 um wide
would not hold the stack even without channels: the slices would be 72.1 um
tall and the tracker 41.7 um, 341.5 um with the gaps and the band.

The top's own cells have the core outside the partitions, 12,419 um2 in the
west strip, the south band and the channels. Its 1,522.1 um2 of cells use 12.3%
of it, which leaves room for repeaters and, if needed, for pipeline registers
on long wires.

Pins against tracks
~~~~~~~~~~~~~~~~~~~

Pins on the west and east edges are placed on M4 and pins on the north and
south edges on M5, both at a 48 nm pitch, in the top as in the partitions. M6
thus stays with the partitions' routing and the top's bands.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 10 14 18 20

   * - level
     - edge
     - ports
     - pins
     - length
     - M4 or M5 tracks
     - tracks per pin
   * - top
     - west
     - commit, clock, reset
     - 246
     - 353.28 um
     - 7,360
     - 30
   * - top
     - east
     - one bank
     - 331
     - 64.8 um
     - 1,350
     - 4.1
   * - top
     - north
     - L2
     - 214
     - 176.64 um
     - 3,680
     - 17
   * - top
     - south
     - APB, scan, clock, reset
     - 99
     - 176.64 um
     - 3,680
     - 37
   * - slice
     - west
     - top side
     - 142
     - 64.8 um
     - 1,350
     - 9.5
   * - slice
     - north
     - tracker side
     - 160
     - 161.838 um
     - 3,371
     - 21
   * - slice
     - east
     - bank
     - 331
     - 64.8 um
     - 1,350
     - 4.1
   * - tracker
     - south
     - slice side
     - 616
     - 161.838 um
     - 3,371
     - 5.5
   * - tracker
     - north
     - L2
     - 214
     - 161.838 um
     - 3,371
     - 16
   * - tracker
     - west
     - top side
     - 24
     - 37.8 um
     - 787
     - 33

The bank bus has 330 outputs and ``ready``, 331 pins per slice. It is the
densest edge, with one pin per four M4 tracks on the slice height. The pins are
placed on every third M4 track (0.144 um) and take 47.7 um of the 64.8 um, and
the top's ``bankk_`` pins are placed on M4 level with them.

Top-level buses
~~~~~~~~~~~~~~~

Between the tracker and slice 0 the top carries the slice ports of all four
slices (4 x 152 wires) and the released mask (8), 616 wires, and between slices
0 and 1, 464 wires. The west strip has only about 780 vertical tracks on M3, M5
and M7 together, which its own logic and the clock tree also need. The buses
therefore run on M7 over the slices, where a slice's 161.8 um width offers
about 2,500 tracks. The worst cut uses about a quarter of them before the power
stripes. Each slice leaves 340 M6 tracks free for the top's east-west
crossings.

The longest wire between two partitions, from the tracker's released register
to slice 3, runs straight down from the tracker's south edge (y = 312.96 um) to
slice 3's north edge (y = 75.168 um), about 238 um. On M7 (12.5 ohm and
0.147 fF per um in the kit's extraction settings) its Elmore delay is about
50 ps, and with a BUFx4 driver the wire takes about 150 ps at SS (estimate).
This fits the top's 300 ps share of a partition-to-partition path (Port
budgets). The release broadcast is therefore built without a pipeline register
and the eighth cycle of the release latency stays spare. In flat timing of the
routed levels (flat-02), the least setup slack between two partitions is
391.2 ps at SS, on the released mask from the tracker to slice 3.

Pending lines
~~~~~~~~~~~~~

A pending-line entry is held from the cycle in which its request is accepted to
the cycle in which the tracker frees it. With a 12-cycle L2 latency (from the
request at the pins to the acknowledgment at the pins), a released epoch and a
line of one store in one beat, the steps are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - request accepted and entry taken, and the request sent to a lane when
       its bank holds no queued entry and a lane with a credit takes it
   * - 1
     - request at the ``l2_`` pins
   * - 13
     - acknowledgment at the ``l2_`` pins
   * - 14 to 17
     - grant in the tracker, grant at the slice's pins, pick and merge, as
       cycles 1 to 4 of the release latency table
   * - 18
     - the only beat read, line buffer freed and done sent
   * - 19
     - beat in the bank output register, ``done_valid`` at the slice's pins
   * - 20
     - beat at the ``bankk_`` pins, done taken by the tracker and entry freed
   * - 21
     - entry free for a new request

The entry is held for 21 cycles, so the 40 entries carry at most 40 / 21 = 1.90
new lines per cycle. Traffic in which every store goes to a new line therefore
stays below two stores per cycle, at no more than 1,905 stores per 1,000
cycles. Each cycle removed from the entry's life raises the bound by about
0.09 lines per cycle. A second beat adds one cycle, and an L2 latency of *L*
cycles gives 40 / (*L* + 9), for example 1.38 lines per cycle at 20 cycles. The
sustained workload, with eight stores per line, needs 0.25 new lines per cycle
and so about 6 entries.

``test=new_line`` does not reach the bound. In its traced run (``make
entry-reuse``, seed 1) the entries are taken again on average 23.6 cycles
apart, and never sooner than 21, counted from the identifiers at the ``l2_``
pins. That gives 40 / 23.6 = 1.69 lines per cycle, which matches the 1,693
stores per 1,000 cycles that the run measures. The cycles in which a freed
entry waits for its next request have not been broken down further.

Store queue and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store of a new line holds its store-queue entry from its allocation, two
cycles before its request is accepted, to its pick in cycle 16 of the table
above, 19 cycles with a 12-cycle L2 latency. At the sustained 0.5 stores per
cycle per slice this holds about 10 entries, and about 16 when the store's
epoch waits one more L2 round trip (about 13 cycles) for its release. A slice
that receives one new line per cycle for a while fills 19 entries. The 33
entries cover these cases, as 32 at the low end of the range would. The 32 line
buffers of a slice, each held from its allocation to the read of its last beat
(21 cycles for a new line of one beat), carry the slice's share of the
pending-line bound, 0.48 lines per cycle, with about 10 buffers.

Credits
~~~~~~~

A credit loop is counted from the cycle in which an item is at the sender's
pins to the first cycle in which the credit that it returns can put a new item
at those pins. Each side registers its inputs and outputs, and the core is
assumed to do the same.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - loop
     - credits
     - round trip
     - credits for full rate
     - spare
   * - commit port, two slots per cycle
     - 16
     - 6 cycles
     - 12
     - 4 slots, 2 cycles of arrivals
   * - slice input, one item per cycle
     - 8
     - 5 cycles
     - 5
     - 3
   * - tracker request port, one item per cycle
     - 4
     - 4 cycles
     - 4
     - none

The commit loop runs from the slot at the pins (0) through the input register
and the buffer write (1), the buffer read, which adds the slot to the credits
owed (2), and the credit register (3) to the credit at the pins (4), the
core's input register and counter (5) and the core's next slot at the pins (6).
The four spare slots absorb the extra cycle of two stores to one slice and
short stalls of the slice credits. The request port has no spare, so a slice
sends one request per cycle only because the tracker accepts a request in the
cycle after it arrives, the slice spends a returned credit in the cycle in
which it sees it, and no pipeline register lies on that path. A port that
falls behind only delays its own slice's requests.

Port budgets
~~~~~~~~~~~~

All budgets are taken from the mean clock arrival at the level's registers, so
that the insertion delay of the level's tree cancels. The uncertainty is 40 ps
for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - ports
     - delay outside
     - time inside
     - what the time inside holds
   * - ``cmt_*``
     - 450 ps
     - 621 ps
     - pin to the commit input register in the west strip, or credit
       register to pin
   * - ``bankk_*``
     - 500 ps
     - 571 ps
     - slice bank register to the top's east pin (521 ps in the slice, 50 ps
       top stub)
   * - ``l2_*``
     - 650 ps
     - 421 ps
     - tracker register to the top's north pin (371 ps in the tracker, 50 ps
       top stub)
   * - ``apb_*``, ``scan_*``
     - 5 ns
     - 4.96 ns
     - south band logic, against ``pclk`` or the shift clock
   * - partition to partition
     - 671 ps at each partition
     - 400 ps in each partition
     - 400 ps to leave the launching partition, 271 ps of top wire and skew,
       400 ps to reach the capturing register

The partition figures follow from 400 + 271 + 400 + 40 = 1,111 ps. A partition
port's external delay is the other two shares, 271 + 400 = 671 ps. Ports that
pass straight to a top pin get the top's budget plus the 50 ps stub (550 ps for
the bank ports and 700 ps for the L2 ports). On the launching side a DFFHQNx1
(RVT, SS) takes about 90 to 110 ps from clock to output at 3 to 6 fF, which
leaves about 300 ps of the 400 ps for logic and wire. At 800 MHz (release 1.1)
the same derivation gave 455 + 300 + 455 + 40 = 1,250 ps and 755 ps. In shift mode every
partition port has 5.3 ns, the top's 5 ns plus the longest top wire.

Every input has a minimum external delay of zero. At FF an input path must
therefore outlast the time by which its capturing register's clock arrives
after the mean, plus the register's hold time and 8 ps. Hold repair adds that
delay where it is missing, after the clock tree, at global route and in the
post-route ECO, each time up to the 8 ps margin and no further.

Known limits
------------

Traffic with one store per line is bound by the 40 pending-line entries to at
most 1.90 new lines per cycle with a 12-cycle L2, and less with a slower L2.
``test=new_line`` measures 1,693 stores per 1,000 cycles (see Pending lines).
The 40 entries are fixed by the requirements, and the probe match needs each
entry until its line is written. The bound is therefore accepted. The same
bound applies with every L1D set full, where each new line takes its way
through a probe, and one store per line then gives
1,688 stores per 1,000 cycles (see
Pipeline).

Decisions from the protocol models
----------------------------------

The ordering protocol was checked in two models, which were written and run
while the first slice and tracker RTL was being written. The RTL's protocol
rules were then aligned to their findings, which are the decisions below. Both
models have two probe lanes of two credits each. The message model covers the
messages between two slices, the tracker, the L2 and a second core that probes,
with two lines, one L1D way, two epochs, three pending-line entries with a
reserve of one, two line buffers per slice and three stores. The pipeline model
follows one slice and the tracker cycle by cycle with all their tables, at two
lines, two epochs, three entries, three line buffers, three store-queue entries
and three stores. Both check that a line is written only while it is owned,
never ahead of an older epoch and in the order of its stores, that no message
arrives that its receiver does not expect, that every epoch count matches its
entries, and that every closed epoch retires with every store written and every
probe answered. Both also check that a response answers the oldest probe of its
lane, that a lane's credits and unanswered probes stay within its count, that no
line goes to another agent while the unit owns it, and that no bank write is
made of a line that the unit does not own. The pipeline model also checks that
a queued store holds the owned bit of its buffer. ``make model`` runs both at
four threads.

.. list-table::
   :header-rows: 1
   :widths: 24 24 20 32

   * - model
     - states
     - time
     - result
   * - message model
     - 4,685,429
     - 167 s
     - pass
   * - pipeline model
     - 788,731
     - 148 s
     - pass

Decisions
~~~~~~~~~

The models led to these rules, which the RTL keeps.

Tracker:

* Epochs retire in order. Without the condition on the oldest epoch, an epoch
  with no stores can drain and retire before an older one, and the release step
  of the older epoch then sets the retired number's bit again (case A). At the
  models' size, with two epoch numbers, the models pass without the condition,
  so the case rests on its testbench case.
* Done comes before requests. A slice's done and drained reports are applied
  before any request of that slice from the same or a later cycle. They may
  pass requests that wait in the port but never each other. An entry is
  therefore freed before its buffer number can return in a new request, and no
  two valid entries name the same slice and buffer.
* A slice reports an epoch drained no earlier than the done of the epoch's last
  buffer, and in one cycle the tracker applies done before drained.
* Within one cycle the tracker applies done, acknowledgments, the probes of
  both lanes, close tokens and requests in that order. Release is computed from
  the updated counts, and retirement after release.
* An entry given up to a probe sends its request again at once. This is safe
  only because the L2 sends no acknowledgment between a probe and its
  response. With that rule removed the message model gives a line to another
  agent while the unit owns it (case C). The testbench's L2 model keeps the
  rule, and its checker flags any acknowledgment between a probe and its
  response.
* Each probe lane holds one probe at a time, and its response leaves when done
  frees the last entry that holds it. A lane applies at most one probe per
  cycle, and none in the cycle in which its held probe is answered.
* A probe that waits in a lane's queue never delays the response of the held
  probe ahead of it.
* A waiting probe is applied against the state at its turn. A line whose epoch
  was released while the probe waited therefore holds the probe and is not
  revoked.
* With two probes of one line outstanding, the first response gives the line
  up. The L2 acknowledges nothing for that line until every probe of it has been
  answered.
* The tracker keeps a count of the credits that it owes each lane and returns
  one a cycle on each lane while any is owed.

Slice:

* A hold bit closes a buffer only if the buffer is owned after the grants of
  that cycle. A hold bit for a buffer that is not owned is stale, because the
  buffer was written, freed and reused before the tracker saw its done, and it
  is ignored. Closing the reused buffer deadlocks its line (case B). The L2's
  rule 2 makes a stale hold arrive before the reused buffer's grant.
* The lookup compares with the bank-write selection of the same cycle, so a
  buffer closes in the cycle in which it is selected. A store that hits it
  takes a new buffer linked behind it (case D).
* Pick and bank-write choice use the owned bits with the grants and revokes of
  the slice's input registers applied, and the released mask of its input
  register. Grants, revokes, holds and the released mask therefore take effect
  in the same cycle, the revoke before the release.
* The RTL asserts that every valid store-queue entry holds its buffer's owned
  bit, that no grant and revoke name one buffer in one cycle, that no grant
  names an owned buffer, and that no revoke names a buffer that is not owned or
  is selected for writing.

Top:

* An epoch number is reused only after every slice has seen its released bit
  cleared. The path from the ``retired`` pulse through the epoch manager and
  steering to a slice's input register has three register stages, against one
  for the released mask, so a store of the reused epoch never meets the stale
  bit.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample, and each case that the models could not show, becomes a
directed test of the testbench. The test column names the run that holds it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 38 40

   * - case
     - found by
     - failing sequence
     - test
   * - A
     - message model, passes at two epoch numbers
     - Two fences with no stores between them close an empty epoch, both
       slices report it drained before the older epoch, and it retires first.
     - ``test=model``: one to three epochs with no stores, closed behind an
       epoch whose acknowledgment is held, then stores with fences. Background
       reads of ``STATUS`` never show a released bit for an epoch that is not
       in flight, the last read shows only the current epoch, and every store
       is written once. ``retired`` is not seen at the pins, and the tracker
       asserts that no released epoch is released again.
   * - B
     - message model
     - A probe is held on an entry whose buffer has been written, freed and
       reused before done arrived, and the stale hold closes the reused buffer.
     - ``test=model``: a probe 0 to 5 cycles after the beat of a line, while a
       fence and two stores to that line follow the write, the L2 acknowledging
       the younger of the new requests first, then a second probe. Every probe
       is answered and every store reaches the bank in order.
   * - C
     - message model without L2 rule 2
     - The re-sent request of a given-up line is acknowledged before the
       response, and the line is written after the L2 has given it away.
     - ``test=model``: a probe of a line owned by an unreleased epoch, which
       must request the line again. The L2 model holds the re-sent
       acknowledgment until after the response. In every run the testbench
       flags an acknowledgment between a probe and its response and a bank
       write to a way that this core does not own.
   * - D
     - pipeline model without the rule
     - A store joins a buffer in the cycle of its write selection and is left
       behind.
     - ``test=hazards``: 240 stores streamed to one owned line of a released
       epoch, half of them under bank stalls. ``test=model``: a second pair of
       stores 0 to 12 cycles after a first pair, across the write's selection
       cycle. Every byte reaches the bank.
   * - E
     - pipeline model without the rule
     - A store joins a buffer in its grant cycle and keeps an owned bit of 0.
     - ``test=hazards``: a pair of stores swept from 12 cycles before to 6
       cycles after the grant cycle, and again around the revoke cycle. The
       first is merged after the grant, the second is not merged ahead of the
       older store to its word.
   * - F
     - pipeline model without the rule
     - An acknowledgment and a probe meet on one entry, and a grant and a
       revoke are both sent.
     - ``test=hazards``: both acknowledgment lanes and a probe for one slice in
       one cycle, with the epoch unreleased, released, and with the probe on a
       third, owned line. The unreleased entry is requested again, and the
       released one answers the probe only after its write. The slice asserts
       that no grant and revoke name one buffer in one cycle.
   * - G
     - message model, passes
     - Every way of a set is owned by unreleased epochs. A variant without the
       L2's way probe also passes, because the second core's probes free the
       way, so the model does not show that the probe is needed.
     - ``test=model``: every way of one set filled with lines of an unreleased
       epoch, then a line of that set requested for the older, released epoch
       with no other core's traffic. A probe, the revokes and the released
       epoch's write follow.
   * - H
     - message model, not reached
     - Starvation of a released epoch's requests (DR5). At the model's size it
       passes with the reserve removed, so the model does not show the case.
     - ``test=limits``, with a slow L2, many new lines per epoch and the
       pending-line limit lowered in mid-traffic, is its only coverage.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model leaves out merging inside a buffer, the store-queue limit,
the L2 request credits, a pending-line limit below its largest value and
changes to it, resets, error paths and two lines in one slice. The pipeline
model leaves out data and byte masks, the skipping of empty halves, bank ready,
more than one slice, more than one register stage in each direction, SRAM read
timing and the way. Case B needs the longer path of done and does not occur
with one register stage, so the pipeline model cannot show it.

Each probe lane has two credits in the models instead of four. The message
model keeps at most one probe for a way and one for the second core
outstanding, so a lane's credit bound never binds there and the two lanes never
hold probes of different lines, which the pipeline model covers. Its responses
reach the L2 in the step in which they are sent. The pipeline model runs three
stores, so no store waits for a full store queue or a free line buffer. It
applies a probe in its arrival cycle, answers it at the end of that cycle, and
leaves out the return of the initial probe credits.
