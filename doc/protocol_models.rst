Protocol models
===============

The ordering protocol between the slices, the tracker and the L2 is checked in
two Murphi models. They were written and run while the first slice and tracker
RTL was being written, and the RTL's protocol rules were then aligned to their
findings (see Decisions). Both cover the probe port of two lanes. The message
model (``proto/sdu_messages.m``) treats every unit as a process that exchanges
messages with arbitrary delay. The pipeline model (``proto/sdu_pipeline.m``)
runs the tracker and one slice cycle by cycle, with their tables at minimal
size and only the stalls and bypasses of the architecture. ``make model``
builds both with Rumur and runs them on four threads. Build output and logs go to ``build/model/``. A model that runs longer
than five minutes fails.

Both models use a bounded workload, so every state has an end. Deadlock is
checked as a liveness property: from every reachable state, a state must be
reachable in which every closed epoch has retired, every store has been written,
every probe has been answered and no line buffer or pending-line entry is left.
Any message or input that a state does not expect stops the run with an error.

Neither model fixes the order of L2 requests. In both, the tracker may send any waiting
request of any epoch in any state, so the order of release 1.1 (oldest epoch first, see the
interface specification) is one of the orders that the models explore, and their safety
results hold for it. Their liveness result is shown for the unconstrained order only; that
oldest-first sending drains every epoch rests on the testbench, in which every run ends
with the unit empty.

Message model
-------------

The model contains two slices, the tracker, the L2 directory and a second core
that takes lines from this core through probes. Each slice owns one line, and
both lines fall in one L1D set of one way, so the L2 must replace an owned way
whenever the other line is requested. The L2 probes for the way of the full set
and for the second core on either lane.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - model
     - design
   * - slices
     - 2
     - 4
   * - lines, L1D ways per set
     - 2, 1
     - any, 4
   * - line buffers per slice
     - 2
     - 32
   * - pending-line entries, reserve, pending-line limit
     - 3, 1, 2
     - 40, 4, 36
   * - epoch numbers, epochs in flight
     - 2, 2
     - 8, 2 to 8
   * - stores, fences
     - 3, 2
     - unbounded
   * - slice input, request port, tracker to slice
     - 1, 3, 3 messages
     - 8, 4, one per cycle
   * - probe lanes, credits per lane
     - 2, 2
     - 2, 4
   * - probes outstanding
     - at most one for a way and one for the second core
     - up to four per lane

The messages are the request, acknowledgment (with way), grant, revoke, hold,
release, retire, done, drained, close token, probe and probe response. Each
slice sends its requests, close tokens, done and drained reports on one
channel, in which done and drained may overtake waiting requests but never each
other. The tracker sends grants, revokes, holds and the released mask on one
ordered channel per slice. The L2 delivers acknowledgments and probes in order
per line and keeps the L2 rules of the interface specification: it acknowledges
no line between a probe and its response, sends a probe only with a credit of
its lane, and replaces an owned way only after a probe of its line has been
answered. Each lane keeps its unanswered probes oldest first. The tracker applies
a lane's oldest probe once the one before it is answered, and the later probes
of the lane wait behind a held probe. Each entry has a hold flag per lane, and
an entry given up to probes of both lanes is revoked and counted once. A
response and its credit reach the L2 in the step in which they are sent.

The model checks:

* ownership: every bank write happens while the L2 records this core as the
  owner of the line, with the way given in the acknowledgment;
* visibility: at every bank write of epoch *e*, every store of an earlier epoch
  is in a line buffer whose entry is owned by the tracker and by the L2, and no
  such store is still in a slice's input;
* no line that a later epoch relied on in this way is revoked or answered to a
  probe before its own write;
* per-line order: a line's stores are written in program order, and a store
  joins only the newest buffer of its line;
* counts: every epoch count equals the number of its entries that wait for an
  acknowledgment, and no epoch retires with an entry;
* probe order: a response answers the oldest unanswered probe of its lane;
* probe credits: a lane's credits and unanswered probes stay within its count;
* give-away: no line goes to another agent while the unit owns it, and no bank
  write is made of a line that the unit does not own;
* deadlock, as above.

It leaves out merging inside a buffer (a buffer's stores are written together),
the store-queue limit, the request credits of the L2 port, the pending-line
limit below its maximum, limit changes, resets and errors. With one line per
slice it does not reach two lines colliding inside one slice. At its size it
does not reach the pending-line starvation of unreleased epochs: with the
reserve removed it still passes, so that rule rests on its testbench case. At
most one probe for a way and one for the second core are outstanding, so a
lane's credit bound never binds and the two lanes never hold probes of
different lines. The pipeline model covers both.

Pipeline model
--------------

The model contains the tracker and one slice, cycle by cycle. One rule is one
clock cycle, and its parameters are that cycle's inputs: a store to one of two
lines or a fence, an acknowledgment of one entry, and a probe of one line on
each probe lane.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - model
   * - store-queue entries, line buffers, pending-line entries
     - 3, 3, 3
   * - reserve for released epochs
     - 1
   * - epoch numbers, lines
     - 2, 2
   * - stores, fences
     - 3, 2
   * - probe lanes, credits per lane, waiting probes per lane
     - 2, 2, 1
   * - register stages, tracker to slice and slice to tracker
     - 1 each way
   * - bank write
     - 2 beats, then done

Grants, revokes, holds and the released mask reach the slice through the same
register stage and are applied at the same edge, revoke before release. The
slice picks its oldest eligible store from registered owned bits and the
registered released mask, and selects a bank write from registered state. In the
RTL the slice's input registers form that stage: the pick and the bank-write
choice apply the grants and revokes held there to the owned bits, which gives
the same timing. A store that joins a buffer copies its owned bit with that
cycle's grant or revoke applied. A buffer closes to the lookup in the cycle its
write is selected and when a hold arrives while it is owned. In the tracker,
done is applied first, then the acknowledgment, the probes of both lanes, the
close tokens and the request, and the release is computed from the updated
counts. Each lane applies its oldest waiting probe, or else the arriving one,
in the cycle in which it holds no probe. A probe that nothing holds is applied
in its arrival cycle and answered at the end of that cycle, and a held probe is
answered in the cycle in which done frees the last entry that holds it.

The model checks ownership at both beats, visibility at the select, per-line
order at each merge and at the write, that no store is merged into a buffer
being written or left behind a written buffer, that a queued store's owned bit
always equals its buffer's, that the slice and tracker agree on ownership once
the register stage is applied, the probe order, credits and give-away of the
message model, and deadlock as above. It leaves out data and byte masks, the
two-beat skip of empty halves, bank ready, more than one slice, more than one
register stage each way, the store-data SRAM timing, the way and the return of
the initial probe credits, since the L2 starts with its credits. With three
stores, no store waits for a full store queue or a free line buffer.

Results
-------

Both models pass in the last run, made with ``make model`` on four threads.
Each lane has two credits in the models, because a run with four credits per
lane did not finish in ten minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - model
     - states
     - rules fired
     - run time
   * - message model
     - 4,685,429
     - 22,143,408
     - 167 s
   * - pipeline model
     - 788,731
     - 4,530,693
     - 148 s

Each rule below was also taken out of a copy of a model, and every copy but
the first fails:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule removed
     - failure
   * - epochs retire in order (message model)
     - none: with two epoch numbers the copy passes, as does the one-lane
       model of releases 1.0 to 2.1 without the rule, so the models do not show
       the failure
   * - a hold applies only to an owned buffer (message model)
     - deadlock, shown below
   * - no acknowledgment between a probe and its response (message model)
     - a line goes to another agent while the unit owns it
   * - a buffer closes in the cycle its write is selected (pipeline model)
     - a store is merged into a buffer that is being written
   * - a joining store takes the owned bit with the grant applied (pipeline
       model)
     - a queued store's owned bit differs from its buffer's
   * - no revoke when an acknowledgment and a probe meet on an entry of an
       unreleased epoch (pipeline model)
     - a revoke reaches a buffer that the slice does not own
   * - a lane answers its oldest probe first (both models)
     - a response to a probe that is not the oldest of its lane
   * - a probe takes a credit of its lane (both models)
     - a lane's credits and unanswered probes exceed its count
   * - an owned line of a released epoch holds the probe (both models)
     - a line goes to another agent while the unit owns it
   * - an acknowledgment makes its entry owned (message model), and done
       follows the last beat (pipeline model)
     - a bank write of a line that the unit does not own
   * - a held probe is answered once no entry holds it for its lane, whatever
       the other lane and the lane's queue hold (both models)
     - deadlock: with the response waiting until the other lane, or the lane's
       own queue, holds no probe, the liveness property is violated

Findings
--------

Out-of-order retirement. An epoch with no stores can be reported drained by
every slice before an older epoch. It would then retire while the older epoch is
still in flight, and the release step, which sets epoch *e+1* whenever epoch
*e* is released and complete, would release the retired number again before its
reuse. An epoch must retire only when it is the oldest epoch in flight. At the
models' size, with two epoch numbers, a copy without that condition passes, so
the case rests on its testbench case.

Stale hold. A buffer of line X was written and freed, and its done was still on
the way to the tracker when a probe of X arrived, so the tracker held the probe
on the entry and sent a hold. The slice had reused the buffer for a new store
to X, and the hold closed it. The next store to X took a second buffer linked
behind it. After the response the L2 acknowledged the second buffer's request
first, and a new probe of X was held on it. The second buffer could not be
written before the first, whose acknowledgment the L2 may not send while the
probe waits, so the line deadlocked. A hold must close a buffer only if the
buffer is owned, with the grant of the same cycle applied. A hold for a buffer
that has been reused always arrives before that buffer's grant, because the
tracker takes a slice's done before any later request of that slice.

Decisions
---------

The models needed these rules, which the architecture does not state:

* the tracker applies a slice's done and drained reports before any request of
  that slice sent in the same or a later cycle, so that an entry is freed before
  its buffer number can be requested again;
* an epoch number is reused only after every slice has seen its released bit
  cleared;
* a store whose lookup hits a buffer in the cycle the buffer's write is
  selected does not join it, and allocates a new buffer linked behind;
* when an acknowledgment and a probe of a released epoch meet on one entry, the
  grant and the hold reach the slice in one cycle and the grant is applied
  first;
* an entry given up to a probe sends its request again at once; the L2 holds it
  until the response (L2 rule 2), and removing that rule breaks ownership;
* with every way of a set owned by unreleased epochs, the L2's probe for a way
  revokes one of them, so an older released epoch that waits for a way of that
  set is served. The model passes with this probe, but it also passes without
  it, because the second core's probes free the way as well, so the model does
  not show that the rule is needed;
* a lane applies at most one probe per cycle, and none in the cycle in which its
  held probe is answered;
* a probe that waits in a lane's queue never delays the response of the held
  probe ahead of it;
* with two probes of one line outstanding, the first response gives the line
  up, and the L2 acknowledges nothing for that line until every probe of it has
  been answered;
* a waiting probe is applied against the state at its turn, so a line whose
  epoch was released while the probe waited holds the probe and is not revoked;
* the unit keeps a count of the credits that it owes each lane and returns one a
  cycle on each lane while any is owed.
