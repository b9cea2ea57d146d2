Design review
=============

Before design work the plan was reviewed against the requirements, and each
fault was shown by a concrete failing case. Rows DR1 to DR13 are the findings
of that review. Rows R1 to R4 come from a second reading of the plan against the
interface specification, and row R5 from the failing case behind the change of
release 1.1. Rows DR14 to DR16 come from the review of the plan for the 900 MHz
grade of release 2.0, and rows DR17 to DR20 from the review of the plan for the
spare cells and metal-only ECOs of release 2.1. The plan and the specification
carry every fix below.
A covering run is named as the testbench runs it (``test=...``). The message
model and the pipeline model are the two protocol models.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 29 16 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR1
     - A store that hits a line buffer whose bank write has begun is merged
       after its beat was read, so its bytes never reach the L1D.
     - serious
     - A buffer closes to the lookup once its write is selected, and the store
       takes a new buffer linked behind it.
     - pipeline model, ``test=hazards``, ``test=model``
     - fixed
   * - DR2
     - A held probe is never answered while the core keeps storing to its
       line, because every store joins the buffer and it never becomes ready
       to write.
     - serious
     - The tracker reports the held probe in ``hold_mask``, and the slice
       closes the buffer.
     - ``test=hazards``, message model
     - fixed
   * - DR3
     - A store that joins a buffer in the cycle of its grant copies the old
       owned bit and is never picked, and after a revoke a stale owned bit lets
       it merge ahead of an older store.
     - serious
     - A joining store takes the owned bit with that cycle's grant or revoke
       applied.
     - pipeline model, ``test=hazards``
     - fixed
   * - DR4
     - An acknowledgment and a probe on one entry of an unreleased epoch send
       a grant and a revoke together, and a slice that applies the grant last
       writes a line that it does not own.
     - serious
     - Such a pair sends neither. Each slice gets two grant lanes and a 32-bit
       revoke mask, so no grant waits behind a revoke.
     - pipeline model, ``test=hazards``
     - fixed
   * - DR5
     - With a slow L2, a younger epoch takes the entries that the last
       requests of an older epoch need, its close token never arrives, and the
       unit deadlocks.
     - serious
     - Four entries are kept for released epochs, and the pending-line limit
       counts unreleased epochs only.
     - ``test=limits`` (the message model does not reach this case)
     - fixed
   * - DR6
     - After a core reset alone, an acknowledgment issued before it marks a
       reused entry owned with another line's way, and a held probe's credit
       is lost.
     - serious
     - ``rst_n`` also resets the core's agent in the mesh stop, so nothing
       crosses the L2 port during the reset (L2 rule 4).
     - ``test=resets``
     - fixed
   * - DR7
     - A limit written during a core reset completes without error but is
       lost, while the register reads back the written value.
     - serious
     - Limits live in the ``pclk`` domain and are sent again after the reset,
       and ``clk``-domain registers answer with ``apb_pslverr`` during it.
     - ``test=resets``
     - fixed
   * - DR8
     - With eight stores in the first line of the released epoch the first
       bank write comes in cycle 14, so the eight-cycle latency fails in the
       sustained workload.
     - serious as written
     - The measured case is defined with one store, and each further merged
       store adds one cycle.
     - ``test=latency``, 7 cycles on the RTL and on the routed netlists of
       slice-12, tracker-08 and top-20
     - fixed
   * - DR9
     - A repeated acknowledgment brings an epoch count to zero early, releases
       the next epoch too soon and later drives the count below zero.
     - minor
     - An acknowledgment counts only for a valid, waiting entry of its epoch.
       Others are dropped and set ``ERROR.unexpected_ack``.
     - ``test=errors``
     - fixed
   * - DR10
     - An epochs-in-flight limit of 1 stops the first fence forever, and a
       store-queue limit of 0 stops a slice.
     - minor
     - Limit writes are clamped to their legal ranges.
     - ``test=limits``
     - fixed
   * - DR11
     - A release pointer captured by the slice needs one more stage to become
       the mask of the pick loop, which uses up the spare latency cycle.
     - minor
     - The tracker broadcasts the released-epoch mask itself.
     - ``test=latency``
     - fixed
   * - DR12
     - With the clock root at the south edge, the insertion delay to the
       tracker's north-edge registers takes most of the 560 ps left to the L2
       outputs.
     - minor
     - ``clk`` enters at the middle of the west edge.
     - flat timing of the ``l2_`` ports in flat-02, all met, least setup
       slack 210.7 ps (``l2_prs_valid``)
     - fixed
   * - DR13
     - With every store to a new line, 40 entries held 21 cycles each and
       taken again about every 24 carry only about 1.7 new lines per cycle,
       below two stores per cycle.
     - serious
     - None. The 40 entries are required and the probe match needs each entry
       until its line is written, so the bound is stated as a known limit.
     - ``test=new_line``, 1,693 stores per 1,000 cycles, and ``test=full_l1d``,
       1,688 with every L1D set full
     - accepted
   * - R1
     - Lines owned for unreleased epochs fill an L1D set, the L2 has no way
       for a line of the oldest epoch, and that epoch deadlocks.
     - serious
     - An owned way is replaced only after a probe of its line has been
       answered, and the L2 sends that probe whenever a set is full (L2 rule
       3).
     - the testbench's L2 way allocator, ``test=model`` (the message model
       passes with and without the fix)
     - fix adopted
   * - R2
     - The two sides of a credit port leave reset in different cycles and the
       initial credits are lost.
     - serious
     - Registered out-of-reset levels on the commit port (``cmt_core_ready``,
       ``cmt_sdu_ready``) and the L2 port (``l2_agent_ready``,
       ``l2_sdu_ready``) gate the initial credits.
     - ``test=resets``
     - fix adopted
   * - R3
     - The L2 acknowledges a re-sent request for a line whose probe is still
       unanswered, and the line has two owners.
     - serious
     - The L2 sends no acknowledgment for a line between its probe and the
       response (L2 rule 2).
     - message model, the testbench's L2 model, ``test=model``
     - fix adopted
   * - R4
     - A registered bank ready with the skid buffer on the sending side loses
       or reorders beats.
     - serious
     - Every valid beat is accepted, and the bank lowers ``ready`` while it
       still has room for two beats. The slice reads a beat only while its
       registered ``ready`` is high and has no skid buffer.
     - the testbench's bank model, random bank stalls in ``test=random`` and
       ``test=hazards``
     - fix adopted
   * - R5
     - Three epochs of new lines wait in the tracker while the L2 returns one
       request credit per lane. The banks and the lanes take requests in
       round-robin order, so requests of the younger epochs take credits that
       the released epoch's last requests need, and the next release comes 155
       cycles later than with ample credits (run l2-order-01).
     - performance
     - Each bank offers its oldest epoch's requests first, the lanes take
       offers by epoch age, and the last credit of a lane is kept for the
       oldest waiting epoch (release 1.1).
     - ``test=l2_order``
     - fixed in 1.1
   * - DR14
     - The first plan for the grade scaled the external delays of the core-clock
       ports with the period (400, 444 and 578 ps at 1.111 ns), which relaxes the
       specification's 450, 500 and 650 ps. At those 650 ps the tracker's L2
       request outputs, about 447 ps to the pin in 1.1, miss by about 26 ps
       (-25.9 ps at sign-off in run grade-01).
     - serious
     - The external delays stay at the specification's values, so the
       neighbours' timing is unchanged. The tracker keeps its 700 ps budget at
       its L2 pins and closes its L2 outputs in 371 ps, synthesized and laid out
       for the grade.
     - sign-off timing of ``sdu_top_900``, the flat port table at 1.111 ns
     - fixed in 2.0
   * - DR15
     - At 900 MHz the top's static drop, 1.77% at 142.4 mW in 1.1 and mostly
       the SRAM models' clock-pin energy, rises to about 1.94% at 156 mW
       (run grade-01), against the top's 2% share, and the chip's allowance for
       its own grid shrinks with it.
     - serious
     - Each SRAM port's clock is gated by its enable inside the SRAM wrapper, so
       a macro's clock pins toggle only in cycles that use them.
     - sign-off ``ir`` at every ``_900`` level, and the chip allowance in the
       integration notes
     - fixed in 2.0
   * - DR16
     - The first plan left the eighth cycle of the release latency free for a
       register on the release broadcast. The slices take grants, revokes,
       close masks and the release mask through the same number of stages, so
       the register would go on the grant bus as well and add a cycle to each
       pending-line entry's life: about 1,623 stores per 1,000 cycles with one
       store per line, below the floor of 1,676.
     - serious
     - No stage is added on the release broadcast. It fails nowhere at 1.111 ns
       (run grade-01), and the eighth cycle stays margin.
     - ``test=new_line``, ``test=latency`` on RTL and on the routed netlists
     - fixed in 2.0
   * - DR17
     - The scan swap turns every D flip-flop into its scan twin by cell type and
       the stitching chains every scan flop, so tied spare flops would join the
       chains and never shift, and at the top a flop on no clock stops the
       stitching. The constraint guard would list their tied clock pins.
     - serious
     - Scan insertion, stitching and reordering, the scan chain check and the
       constraint guard leave ``spare_*`` cells out by name. A register taken
       by an ECO joins a chain in metal with its new length in the change set,
       or stays out and is listed.
     - ``make scan`` and ``make guards-selftest`` on the layouts of 2.1 in
       release build clean-05, and the scan check of each rehearsal
       (rehearsal-01, rehearsal-02)
     - fixed in 2.1
   * - DR18
     - If 2.1 were placed again with the spares in it, the chains would be
       stitched again by location, and sign-off's ``logic`` comparison would
       report almost every scan flop, whose SI is then driven by another flop.
     - serious
     - The spares are seeded into free sites of 2.0's routed layouts in place
       of fill, every 2.0 cell keeps its master and place, and the frozen check
       keeps ``logic`` and ``placement`` with the spares excepted.
     - sign-off ``frozen`` of each ``_900`` level against 2.0's routed DEF,
       and ``make release-2.0-start``, in clean-05
     - fixed in 2.1
   * - DR19
     - The top's channels hold 57% of its cell area, and 140 spares kept out
       of them cannot give a 20 um reach there.
     - serious
     - The top's clusters cover the channels, the west strip and the south
       band, and the top's count follows from that grid.
     - the spare check at the top, and ``make spares-selftest`` with a cluster
       taken out, in clean-05
     - see the specification, Spare cells
   * - DR20
     - A term added on the tracker's worst path through an RVT spare 20 um away
       costs 60 to 85 ps at SS, more than the path's +36.7 ps.
     - serious
     - Over logic whose 2.0 setup slack at SS is under 80 ps the clusters are
       dense (5 um reach) and hold SLVT cells, and one rehearsal lands on such
       logic.
     - the dense reach of the spare check in clean-05, and the slice
       rehearsal's sign-off and flat timing (rehearsal-01)
     - fixed in 2.1
