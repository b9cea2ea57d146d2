top-18 to top-20: the top's clock tree from its cause
=====================================================

top-17 signed off with 19,630 cells at the top against 7,081 synthesized, 4,966 of them
hold buffers. These runs class every hold buffer by the path that it sits on, remove the
causes one by one, and rebuild the top on the routed partitions of slice-12 and
tracker-08. The tables come from ``make clock-report-top`` (``flow/scripts/clock_report.tcl``
and ``flow/clock_summary.py``) on the routed database with the flow's extraction, one
corner a session. Clock arrivals are the late rising arrivals at the registers' clock pins,
and skew is the spread of the top's own ``clk`` flops, clock gates left out.

The hold buffers of top-17
--------------------------

.. list-table::
   :header-rows: 1

   * - path class
     - hold buffers
     - chain ends
     - cause
   * - slice bank outputs to the bank ports
     - 2,785
     - 1,378
     - repair at global route padded ends that met the hold margin (43 ps at FF)
   * - scan links between the top's flops
     - 1,516
     - 1,323
     - links stitched by rows across far branches of a 350 ps tree, derated 5% on each
   * - commit inputs
     - 663
     - 248
     - hold budget of 0 ps at the mean clock arrival, derated on both clock paths
   * - top-internal
     - 2
     - 2
     -

No buffer sat on a path between two of the top's own registers along the west strip. The
spread among the top's 2,904 ``clk`` flops was 33.9 ps at SS (333.9 to 367.8 ps); the wider
spread quoted before counted the 23 clock gates, which the tree reaches 60 to 130 ps ahead
of their registers. The insertion of 348 ps at SS came from the partitions' views. Their
clock tree path gave the latest register of the slice (266 ps at SS) where its port
registers sit at 198 ps, so the tree builder delayed every top register to the slice pin's
arrival plus 266 ps, and the post-tree script then padded each partition clock pin with
three BUFx2 stages to bring the port registers back to the top's mean.

The bank outputs had 85 ps of hold slack at FF in the routed top-17. At global route the
repair reached its 8 ps margin in nine passes and then went on for eleven more, adding
2,200 buffers with the worst slack unchanged. A trial at global route on top-18's tree
repeated it: the plain repair added 1,317 buffers and took the sampled bank outputs from 43
to 55 ps of slack up to 44 to 58 ps, while the repair that aims at the margin alone added
271 and left them as they were.

Changes
-------

* Views: each partition's timing view gives its mean register arrival as its clock tree
  path at each corner (slice 193.3, 146.8, 121.5 ps; tracker 172.8, 129.5, 106.0 ps at SS,
  TT, FF), the arrival that its port budgets count from. The tree builder now lines the
  partitions' port registers up with the top's own, and the padding script is gone.
* Scan: the top's chains are stitched again once the tree stands, group by group, a group
  being the leaf nets under one buffer, with each next flop the nearest left. On the
  placement of top-17, grouping by leaf net left 892 hold buffers after global route and
  grouping by the buffer above it 698; the second is kept. The chains grow from 4,365 to
  about 13,100 um of links.
* Clock routing: clock nets route on M5 to M7, the layers that the estimates take. With
  M4 allowed, the global route of top-17 priced the register that the port budgets count
  from at 249 ps at FF, against 209 ps after the tree and 221 ps once routed.
* Hold repair aims at the 8 ps margin and pads no further (the router's own option, in
  ``tools/``), after the tree, at global route and in the post-route ECO.
* Skew: the tree builder's bound is 20 ps. With 30 it left 23 ps before routing and 32 ps
  after.
* Clock gates: each of the 23 gates drives a gated tree across the strip. With the
  wrapper's ICGx1, routing made the gated registers 15 to 28 ps later than the estimate
  before routing, against 10 ps for the ungated ones, and that set the skew (34.1 ps in
  top-19). The flow sizes the gates to ICGx4 before the tree. On the placement of top-19,
  ICGx2 gave 33.4 ps and ICGx4 26.7 ps.

Two other trials were dropped. Smaller leaf clusters (16 sinks, 20 um) halved the skew
before routing (9.2 ps) but came out at 36.3 ps after it, with an insertion of 318 ps and
1,294 hold buffers on the commit inputs. Letting the tree builder copy clock gates made no
copies.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-18
     - top-19
     - top-20
   * - views' clock tree path; padding; scan by leaf group; clock layers
     - latest register; BUFx2 chains; no; M4 up
     - mean; none; yes; M5 up
     - as top-18
     - as top-18
   * - hold repair; skew bound; clock gates
     - padded; 30 ps; ICGx1
     - padded; 30 ps; ICGx1
     - to the margin; 20 ps; ICGx1
     - to the margin; 20 ps; ICGx4
   * - hold buffers: commit inputs
     - 663
     - 939
     - 399
     - 510
   * - hold buffers: partition ports
     - 2,785
     - 1,482
     - 0
     - 0
   * - hold buffers: scan links
     - 1,516
     - 40
     - 33
     - 8
   * - hold buffers: top-internal
     - 2
     - 7
     - 35
     - 16
   * - hold buffers, total
     - 4,966
     - 2,468
     - 467
     - 534
   * - mean arrival at the top's flops, SS / FF
     - 348.8 / 218.3 ps
     - 265.6 / 167.3 ps
     - 287.1 / 181.6 ps
     - 267.0 / 170.6 ps
   * - skew among the top's flops, SS / FF
     - 33.9 / 27.6 ps
     - 32.1 / 34.2 ps
     - 34.1 / 31.8 ps
     - 29.3 / 30.0 ps
   * - partition clock pins, SS
     - 135.5 to 163.6 ps
     - 60.7 to 87.2 ps
     - 70.1 to 91.0 ps
     - 59.8 to 88.7 ps
   * - clock power of the top's tree, SS, default activity
     - 0.746 mW
     - 0.840 mW
     - 0.847 mW
     - 0.770 mW
   * - sign-off: setup at SS / hold at FF
     - +184.5 / +6.7 ps
     - not run
     - not run
     - +158.7 / +8.6 ps
   * - sign-off: mean clock arrival at SS / clock skew
     - 334.9 / 31.8 ps
     - not run
     - not run
     - 259.7 / 29.8 ps
   * - sign-off: clock power, TT
     - 0.81 mW
     - not run
     - not run
     - 0.81 mW
   * - top cells without fill and taps (``make targets``) / cell area (sign-off)
     - 19,630 / 2,709.3 um2
     -
     -
     - 15,397 / 2,385.9 um2
   * - flat timing: setup at SS / hold at FF
     - +61.6 / +1.8 ps (flat-01)
     - not run
     - not run
     - +48.3 / +7.2 ps (flat-02)

top-20 was judged in a whole sign-off run of the clean build clean-01, which laid it out
again from a fresh checkout and gave the same layout to the last digit (SIGNOFF PASS, 29
checks passed, with the levels check on slice-12 and tracker-08). The skew figure of
sign-off (29.8 ps) is the spread of the top's registers' arrivals on sign-off's own
extraction. The top's cells without fill and taps fell from 19,630 to 15,397 and its cell area by 12%.
