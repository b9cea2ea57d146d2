l2-order-01: L2 request order with one request credit per lane, on the 1.0 RTL
=============================================================================

The testbench run ``test=l2_order`` is added by the patch ``eco/01-l2-order-test.patch``
and run here on the RTL of release 1.0 (``make eco-bench`` with that patch alone). It
commits three epochs of new lines at full rate (12 lines in the released epoch, then 10
and 10 after a fence each) while the L2 model hands out one request credit per lane and
returns each credit with the acknowledgment of its request, at the usual latency of 12
cycles. Once every store has had 32 cycles to reach the tracker, a request may leave the
L2 port only if no request of an older epoch is still waiting. The run then repeats the
traffic with fifteen credits per lane, and measures for each round the cycles from the fence
that opens the second epoch to the acknowledgment that completes the first, which the
release of the second epoch follows in the next cycle.

Result
------

The run fails on the 1.0 RTL. Its other ten runs pass.

.. code-block:: text

   test=l2_order  BENCH FAIL: 1 errors in test l2_order
   ERROR cycle 494: 9 requests left ahead of an older epoch's, the first line 0x0004000018
   (bank 0 set 6) of epoch +2 at cycle 240, with 15 requests of older epochs still waiting
   cycle 363: fence at cycle 189, oldest epoch acknowledged at 363: 174 cycles
   cycle 600: fence at cycle 581, oldest epoch acknowledged at 600: 19 cycles
   FIGURE low_credit_release_delay_cycles 155

.. list-table::
   :header-rows: 1

   * - request credits per lane
     - fence to the last acknowledgment of the older epoch
   * - 15
     - 19 cycles
   * - 1
     - 174 cycles

Cause
-----

The tracker's send stage takes one candidate from each of its four entry banks, and each
bank and the stage itself choose in round-robin order, whatever the epoch. With one credit
on each lane, every credit that a request of the two younger epochs takes delays the older
epoch's remaining requests by one L2 round trip. Nine requests of the younger epochs left
after the settling time while requests of an older epoch still waited, and the second epoch
was released 155 cycles later than with ample credits. No store is lost or written out of
order, so this costs performance only.

The fix that follows is ``eco/02-l2-oldest-first.patch``, which makes the send stage take the
oldest epoch's requests first.

After the fix
-------------

With both patches applied (``make eco-bench``), every one of the eleven runs passes:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 RTL
     - with ``eco/02-l2-oldest-first.patch``
   * - ``test=l2_order``
     - fails, 9 requests ahead of an older epoch's
     - passes
   * - fence to the last acknowledgment, one credit per lane
     - 174 cycles
     - 94 cycles
   * - the same with fifteen credits per lane
     - 19 cycles
     - 19 cycles
   * - ``low_credit_release_delay_cycles``
     - 155
     - 75
   * - ``commit_stores_per_kcycle``
     - 2,000
     - 2,000
   * - ``new_line_stores_per_kcycle``
     - 1,676
     - 1,692
   * - ``release_latency_cycles``
     - 7
     - 7

The remaining 75 cycles are the cost of one credit per lane itself: the 12 requests
of the released epoch need six credit round trips of about 16 cycles (12 cycles of L2
latency, the credit's input register and count, and the request register).

The rounds with wrapped epoch numbers
-------------------------------------

The sign-off mutant check on the patched tracker found a change that the run above did not
catch: bit 1 of the oldest epoch's index, from which the send stage counts each offer's age,
held at 0 in the chain that forms the index. The first round starts at epoch 0 and the oldest
epoch of its contention is epoch 0 or 1, so that bit never mattered. The test patch
``eco/03-l2-order-wrap-test.patch`` adds two rounds between the first and the last: each has
eight epochs in flight (two lines each in six epochs, then eight lines each in the two
youngest), with one credit per lane, while the L2 model holds the acknowledgment of the
round's first line until every other request of the round has left. The first of them starts
at epoch 3 and leaves its last epoch open, and the second continues from that epoch, 2, so
the oldest epoch in flight is epoch 3 and then epoch 2, whose index differs from the two
youngest epochs' in bit 1, and the youngest epochs have the most requests. The order check is
the same as in the first round.

On copies of the patched RTL with bit 1 held at 0 in the index as a whole, in what epochs 0
to 2 give to it and in what epochs 0 to 3 give to it, ``test=l2_order`` fails:

.. code-block:: text

   whole index:  ERROR cycle 1017: 9 requests left ahead of an older epoch's, the first line
                 0x000400003c (bank 0 set 15) of epoch +6 at cycle 654, with 4 requests of
                 older epochs still waiting
   epochs 0-2:   ERROR cycle 1542: 9 requests left ahead of an older epoch's, the first line
                 0x0004000064 (bank 0 set 25) of epoch +6 at cycle 1179, with 4 requests of
                 older epochs still waiting
   epochs 0-3:   ERROR cycle 1017: (as for the whole index)

and the patched RTL passes it, with the same figure of 75 cycles (the figure comes from the
first and the last rounds only).
