Layout runs
===========

``runs.csv`` lists every layout run that was judged, one row a level and run. Slacks are
the slow corner's with 5% OCV and the functional constraints, on placed wire estimates and
again on the wires of a global route of the placed level (``global_route_wns_ps``), with
ideal clocks before the tree. Total hold slack (``hold_tns_ps``) is recorded from slice-04
on, and the earlier rows leave it empty. ``congestion_markers`` counts the overflowing
global-route cells of that route, and ``cell_area_um2`` excludes the SRAMs and the
partitions. The netlist is either the project's synthesis or, for the first runs, a
synthesis of the RTL as it stood before the slice and tracker were complete
(``early RTL``). DRC is counted once a level is routed.

A routed row (``stage`` routed) gives sign-off's slacks on the extracted layout instead:
setup at the slow corner and hold at the worst corner, both in functional mode. Its
``global_route_wns_ps`` is the flow's slack after the repair at global route, its
``congestion_markers`` the global-route edges left over their adjusted capacity, and
``drc`` the router's markers after detailed routing. A clock-tree row (``stage`` cts) gives
the flow's slacks after the repair that follows the tree. The rows of top-18 and top-19
give the flow's own slacks on its extraction after the post-route ECO, since neither was
judged by sign-off, and those of slice-12, tracker-08 and top-20 from the whole sign-off runs of the clean build clean-01.

Each run that changed the layout has a record beside the table, with the paths and figures
behind the change.

``clean-01.rst`` records the clean build: ``make signoff`` from a fresh checkout with an
empty build folder, which gave the layouts of slice-12, tracker-08 and top-20 again.

``clean-02.rst`` records the release build of release 1.0: ``make signoff`` with the
release bars from a fresh checkout of commit 867186e, which gave the same layouts and
figures once more, and ``make handoff`` alone from a second fresh checkout.

Release 1.1 is an ECO on release 1.0. ``l2-order-01.rst`` records the failing testbench run
on the 1.0 RTL that is the reason for its RTL change, and the runs after the change.
``eco-01.rst`` records its layout in the working checkout: the slice of 1.0 unchanged
(slice-12), the tracker laid out again (tracker-09) and 1.0's routed top with the new
tracker's views (top-21, which the post-route ECO left as top-20 was), with sign-off's frozen
figures for each level. The rows of tracker-09 and top-21 give the sign-off slacks of the
release build clean-03; tracker-09 counts its congestion as the entries of the global route's
report after repair, and top-21 leaves the global-route columns empty, since the ECO did not
route the top again. ``clean-03.rst`` records that release build: ``make signoff`` with
the release bars from a fresh checkout of release 1.1's commit.

Release 2.0 is the 900 MHz grade. ``grade-01.rst`` records release 1.1's layouts timed at
1.111 ns with the failing endpoints sorted by class, with power and IR at the new period, and
the plan. ``grade-02.rst`` records the grade's layouts (slice-13, tracker-10 and top-22),
synthesized for 1.111 ns and laid out by 1.1's scripts in the working checkout, and the RTL
restructuring that was tried and left out. Their rows give sign-off's slacks at 1.111 ns
with the grade's constraints, the flow's slack after the repair at global route, and the
global-route edges over capacity after that repair. ``clean-04.rst`` records the release
build of release 2.0. ``handoff-1.1.sha256`` is the manifest of 1.1's hand-off against which
``make handoff-changes`` compares 2.0's.

Release 2.1 adds spare cells and a metal-only ECO stage to release 2.0. ``spares-01.rst``
records the spare stage on 2.0's layouts laid out again in the working checkout (slice-14,
tracker-11 and top-23, whose rows give sign-off's slacks with the spares) and the sign-off
runs with ``--record`` that renewed ``runs/signoff.csv``. ``rehearsal-01.rst`` and
``rehearsal-02.rst`` record the two rehearsals of the ECO stage, in the slice master and in
the top's own logic, each with its sign-off run, scan check and flat timing; the rehearsals'
rows in ``runs/signoff.csv`` are those of their runs. ``release-2.0-routed.sha256`` holds the
checksums of 2.0's routed DEFs from clean-04, the start of 2.1's frozen checks, and
``handoff-2.0.sha256`` the manifest of 2.0's hand-off, against which ``make handoff-changes``
compares 2.1's. ``clean-05.rst`` records the release build of release 2.1, whose
layouts are spares-01's again, and the rehearsals were run on its layouts.

Release 3.0 gives the L2 probe port two lanes. ``probe-01.rst`` records the throughput
with every L1D set full on 2.1's RTL and on 3.0's, and the layouts of the tracker and the
top laid out anew in the working checkout (tracker-12 and top-24, whose rows give sign-off's
slacks with the spares, the flow's slack after the repair at global route and the
global-route edges over capacity), with the sign-off runs with ``--record`` that renewed
``runs/signoff.csv``; the slice is 2.1's (slice-14). ``clean-06.rst`` records the release
build of release 3.0.
