Flat timing
===========

Sign-off times each level alone: a partition against its port budgets, and the
top with the partitions as timing views. A path from a register in one
partition to a register in another, or in the top, is therefore never timed end
to end there, and neither is the alignment of the clock between the levels.
Flat timing links the final netlists of all levels under ``sdu_top``, gives each
partition instance the extracted parasitics of its own level, and times the
assembled design with the top's constraints in both modes and at both corners.
The same netlist and parasitics of the slice serve all four slice instances.

Sessions
--------

``flow/scripts/flat_timing.tcl`` runs in OpenSTA, one session for each mode and
corner, with one corner loaded in each session.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - input
     - source
   * - cell libraries
     - The kit's NLDM views of the RVT, LVT and SLVT cells (AO, INVBUF, OA,
       SIMPLE and SEQ) at SS or FF, as the platform lists them for its worst
       and best corners. The SEQ views are copied into ``build/flat/liberty``
       without the ``when`` condition on the clock gates' GCLK arcs, as
       sign-off does. With it, OpenSTA passes no rising edge through a gate
       whose enable or test enable is held at 1, as ``scan_mode`` holds the
       test enable in ``shift``, and leaves the registers behind it untimed.
   * - SRAM
     - ``fakeregfile_64x64.lib``, the only (typical) view, which the
       constraints derate by 10%.
   * - netlists
     - The final netlist of the top, the slice and the tracker, linked as
       ``sdu_top``.
   * - parasitics
     - The top's SPEF for its own nets, then the slice's SPEF read with
       ``-path`` once for each of ``u_slice0`` to ``u_slice3``, and the
       tracker's for ``u_tracker``. Each level's SPEF of the session's corner
       is used.
   * - constraints
     - ``constraints/sdu_top_func.sdc`` or ``sdu_top_shift.sdc``, read from
       the project root with the clock trees taken as built. The clocks are
       then propagated and the analysis is on-chip variation. The derates
       (5% on cells and nets, 10% on the SRAMs) and the uncertainties (40 ps
       setup, 8 ps hold) are the constraints' own.

The constraints take their port budgets from the mean clock arrival at the
registers. In the flat session that mean covers the registers of every level,
so the top's pins are timed against the clock of the assembled design.

Each session writes to ``build/flat/MODE/CORNER``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``setup.rpt``, ``hold.rpt``
     - the five worst paths of each path group, with the clock paths expanded
   * - ``setup_ends.rpt``, ``hold_ends.rpt``
     - the hundred worst endpoints of each path group
   * - ``summary.tsv``
     - inputs, WNS, TNS, violating endpoints and the worst path of setup and
       hold, each path with the level of its start and end
   * - ``ports.tsv``
     - setup and hold slack through every bit of every partition port
   * - ``clocks.tsv``
     - early and late ``clk`` arrival at every rising-edge register, with its
       level and whether it is a port register
   * - ``annotation.rpt``, ``session.log``
     - OpenSTA's report of unannotated nets, and the session's log with the
       time at which each step began

``flow/flat_summary.py`` reads the four sessions and writes
``build/flat/summary.txt``.

Checks
------

A session stops with a ``FLAT-ERROR`` line and exit status 1 when:

* a library, netlist, SPEF or constraint file is missing or empty;
* a SPEF's header names another design than the level it is read for;
* ``sdu_top`` does not link;
* a partition instance is not in the top's netlist, is of another module, or
  has no netlist of its module linked, or a slice or tracker instance stands
  in the top that is not listed;
* a leaf cell with connected pins has no timing view;
* more than ``FLAT_UNANNOTATED_MAX`` (10) driven nets have no parasitics. Nets
  whose driver has no load are not counted, since they have no wire;
* no setup or no hold path is timed.

A slice instance name that matches nothing is stopped by the instance check
before its SPEF is read, so a SPEF is never read under a path that does not
exist. The summary then fails when any of the four sessions is missing one of
its files or did not finish, when a report holds no path, when setup or hold
WNS is negative in any mode and corner, and when the clock skew between the
levels is over its bound (see below). ``make flat-timing`` fails when a session
or the summary fails.

Slack through a partition port
------------------------------

Every path through a partition port reaches the leaf pins of the port's net
that lie on the far side of the port from the net's driver: the loads inside
the partition for an input, and the loads in the top or in other partitions for
an output. The slack through a port bit is the worst slack at those pins,
setup and hold alike. A port whose net is part of a clock network (``clk``) is
reported as a clock and has no slack. ``flow/port_table.py`` groups the bits of
each port bus of each instance into one row and writes the table in the
section Flat slack of the partition port budgets.

Clock arrival and skew between the levels
-----------------------------------------

The arrival of ``clk`` at a register is taken midway between its early and late
arrival, as sign-off does for port budgets. The SRAMs' clock pins are left out,
as sign-off leaves out macros. The port registers of a partition instance are
its registers in the fanout of its timed input ports and in the fanin of its
timed output ports. The port registers of the top are the top's own registers
on the other side of the same ports. The skew of a partition is the mean
arrival at its port registers less the mean arrival at the top's port
registers, in ``func`` at SS and at FF.

The top's limits give no skew bound between the levels. Sign-off holds the port
registers of each level within 5% of the ``clk`` period of that level's own
mean arrival (55.6 ps at 1.111 ns, 62.5 ps at 1.25 ns), and each level's port
budgets count from that mean. The bound used here is the same 5% between the two
means, so that a path between the levels sees no more clock offset than sign-off
already allows inside each level. ``flow/flat_summary.py`` derives it from the
``clk`` period in the top's limits of the grade (``signoff/sdu_top_900.limits.toml``)
and fails any instance over it at either corner. The summary also gives the minimum, maximum and mean arrival over all
registers of each level and instance.

Running
-------

``make flat-timing`` runs the four sessions, two at a time on four threads
each, then the summary. ``make flat-ports`` writes the port table from the
``func`` sessions, and ``make flat-selftest`` runs the self-test. These
variables name the inputs:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - variable
     - default
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF_DIR``
     - ``build/signoff/sdu_top/layout/final.v``, ``build/signoff/sdu_top/parasitics``
   * - ``FLAT_SLICE_NETLIST``, ``FLAT_SLICE_SPEF_DIR``
     - ``build/signoff/sdu_slice/layout/final.v``, ``build/signoff/sdu_slice/parasitics``
   * - ``FLAT_TRACKER_NETLIST``, ``FLAT_TRACKER_SPEF_DIR``
     - ``build/signoff/sdu_tracker/layout/final.v``, ``build/signoff/sdu_tracker/parasitics``
   * - ``FLAT_TOP_PARASITICS``
     - ``extracted``
   * - ``FLAT_SLICES``, ``FLAT_TRACKER``
     - ``u_slice0 u_slice1 u_slice2 u_slice3``, ``u_tracker``
   * - ``FLAT_THREADS``, ``FLAT_JOBS``
     - 4 threads a session, 2 sessions at a time

The SPEF of a corner is ``CORNER.spef`` in each folder. For development before
the top is routed, ``FLAT_TOP_PARASITICS=estimated`` estimates the top's nets
from the placed DEF ``FLAT_TOP_DEF`` (``build/layout/sdu_top/placed.def``) on
the partition abstracts, with the layout's own wire model, and
``FLAT_TOP_PARASITICS=none`` leaves them without parasitics and holds only the
partitions' nets to the annotation limit. The summary and the port table then
open with a line that marks their figures as development figures.

The self-test makes its bad inputs from the inputs that ``make flat-timing``
would read and expects each case to fail with its own message: a missing
netlist, a missing SPEF, the top without ``u_slice3``, a tracker netlist that
defines another module, a slice instance name that matches nothing, the
tracker's SPEF given as the slice's, and a slice SPEF with every 400th net left
out. The summary and the port table are tested on four small sessions written
by the test: once clean, which must pass, and with a report missing, with the
skew bound lowered to 5 ps, with a negative hold WNS and with the fast session
missing, each of which must fail.

Results
-------

Release 2.0's flat timing ran in its release build clean-04, on the final netlists and
SPEFs of the whole sign-off runs of slice-13, tracker-10 and top-22 at 1.111 ns. ``make
flat-timing`` passes: setup +36.7 ps at SS and hold +6.8 ps at FF in ``func``, no
violating endpoint in either mode at either corner, and every partition's port registers
within 6.0 ps of the top's at SS (bound 55.6 ps). Its reports are in the hand-off
(``flat/``). The figures below are those of release 1.0.

Run flat-02 linked the final netlists and SPEFs of the whole sign-off runs
slice-12, tracker-08 and top-20 (``build/signoff/sdu_slice``, ``sdu_tracker``
and ``sdu_top``), with the default variables. It was made by ``make
flat-timing`` in the clean build clean-01, whose layouts are exactly those of
slice-12, tracker-08 and top-20. ``make flat-timing`` passes: setup and hold
are met in both modes at both corners, with no violating endpoint. The release
build clean-02 of release 1.0 gave the same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - session (s)
   * - ``func``
     - SS
     - 48.3
     - 0
     - 21.9
     - 0
     - 385
   * - ``func``
     - FF
     - 391.0
     - 0
     - 7.2
     - 0
     - 380
   * - ``shift``
     - SS
     - 4,090.3
     - 0
     - 21.9
     - 0
     - 381
   * - ``shift``
     - FF
     - 4,519.3
     - 0
     - 7.2
     - 0
     - 373

.. list-table:: Worst paths
   :header-rows: 1
   :widths: 14 8 8 35 35

   * - session
     - check
     - slack (ps)
     - from
     - to
   * - ``func`` SS
     - setup
     - 48.3
     - ``u_slice0/revoke_q[7]`` (slice)
     - ``u_slice0/u_queue.u_data.u_macro/raddr_in[3]`` (slice)
   * - ``func`` and ``shift`` SS
     - hold
     - 21.9
     - ``u_tracker/probe_open_q`` (tracker)
     - ``u_tracker/g_bank[3].u_bank.g_entry[8].entry_line_q[0]/SI`` (tracker)
   * - ``func`` FF
     - setup
     - 391.0
     - ``u_tracker/l2_prs_valid`` (tracker)
     - ``l2_prs_valid`` (top pin)
   * - ``func`` and ``shift`` FF
     - hold
     - 7.2
     - ``u_tracker/g_port[2].u_port.g_slot[3].line_q[12]`` (tracker)
     - ``u_tracker/g_port[3].u_port.in_line_q[0]/SI`` (tracker)
   * - ``shift`` SS and FF
     - setup
     - 4,090.3 and 4,519.3
     - ``scan_in[3]`` (top pin)
     - ``u_slice0/u_input.g_item[0].item[62]/SI`` (slice)

The worst setup path is the slice's own worst path, from ``revoke_q[7]`` to
the store-data read address, at 48.3 ps (slice-12: 48.4 ps). The worst hold,
7.2 ps at FF, is a scan link inside the tracker. In flat-01, on slice-11,
tracker-07 and top-17, the worst hold was 1.8 ps at FF on the commit inputs
(``cmt_addr[29]``). The constraints time the inputs from the register nearest
the mean clock arrival, and in the flat session that mean covers the registers
of every level, so the commit inputs counted from a register in slice 0 and
not from one of the top's. In flat-02 they are no longer the worst hold, so their
hold slack is at least 7.2 ps. The paths through the partition ports are given
in the partition port budgets, section Flat slack: every timed port meets its
budget.

``clk`` arrives at the registers of each level as follows in flat-02 (ps,
midway between early and late, ``func``, skew is the mean at the partition's
port registers less the mean at the top's port registers).

.. list-table::
   :header-rows: 1

   * - corner
     - level
     - registers
     - min
     - max
     - mean
     - port registers
     - port mean
     - skew
   * - SS
     - top
     - 2,904
     - 246.7
     - 276.4
     - 259.7
     - 583
     - 263.0
     -
   * - SS
     - ``u_slice0``
     - 7,143
     - 256.6
     - 299.8
     - 264.9
     - 628
     - 269.9
     - 6.9
   * - SS
     - ``u_slice1``
     - 7,143
     - 258.2
     - 301.4
     - 266.5
     - 628
     - 271.5
     - 8.5
   * - SS
     - ``u_slice2``
     - 7,143
     - 262.5
     - 305.7
     - 270.8
     - 628
     - 275.8
     - 12.8
   * - SS
     - ``u_slice3``
     - 7,143
     - 261.6
     - 304.8
     - 269.8
     - 628
     - 274.8
     - 11.8
   * - SS
     - ``u_tracker``
     - 3,997
     - 266.8
     - 284.8
     - 274.5
     - 764
     - 272.0
     - 8.9
   * - FF
     - top
     - 2,904
     - 153.4
     - 183.2
     - 165.7
     - 583
     - 169.0
     -
   * - FF
     - ``u_slice0``
     - 7,143
     - 157.2
     - 193.8
     - 165.8
     - 628
     - 173.6
     - 4.7
   * - FF
     - ``u_slice1``
     - 7,143
     - 158.6
     - 195.2
     - 167.2
     - 628
     - 175.1
     - 6.1
   * - FF
     - ``u_slice2``
     - 7,143
     - 163.2
     - 199.8
     - 171.7
     - 628
     - 179.6
     - 10.6
   * - FF
     - ``u_slice3``
     - 7,143
     - 162.2
     - 198.8
     - 170.8
     - 628
     - 178.6
     - 9.7
   * - FF
     - ``u_tracker``
     - 3,997
     - 168.1
     - 181.7
     - 175.4
     - 764
     - 176.5
     - 7.6

Every partition's port registers lie within 12.8 ps of the top's at SS and
10.6 ps at FF, well inside the 62.5 ps bound. The top's mean at SS, 259.7 ps,
is the mean that top-20's sign-off measured. The spread of the registers
inside each level is judged by that level's own sign-off.

In flat-02 no driven net of the partitions, the top or the partition ports
lacks parasitics, so the top's SPEF joins the partitions' at every partition
pin.

The four sessions of flat-02 took 373 to 385 s each, two sessions at a time on
four threads. ``make flat-selftest`` passes its 13 cases in about 2 minutes.

Development runs
~~~~~~~~~~~~~~~~

Before the top was routed, sessions were run on the placed top with estimated
parasitics on its nets (``FLAT_TOP_PARASITICS=estimated``) and the tracker of
an earlier partial sign-off run. These figures are development figures and are
not a result of the design. The placed top had no clock tree, so its registers
were clocked straight from the ``clk`` pin, and ``func`` at SS read -774.1 ps
of setup and -1,400.7 ps of hold. Each session took about an hour, of which the
required times alone took 22 minutes. The runs were stopped once top-17 was
routed and signed off, and nothing above rests on them.

Limits
------

* The port table covers ``func``. The scan ports are timed only in ``shift``,
  where they are part of the WNS above but have no row of their own.
* The skew bound between the levels is the project's own, derived above, and
  not a limit of the specification.
* The SRAM has a typical view only, so every path through it, including the
  worst setup path, is an estimate at SS and FF.
* In OpenSTA the constraints' mean clock arrival also counts the 20 SRAM clock
  pins, which sign-off's OpenROAD sessions leave out. They move the mean by
  less than 0.1 ps.
* A port's slack is the worst slack at the leaf pins of its net on the far side
  from the driver. It counts every path through the port, and only those, as
  long as the port's net has one driver, which the netlists of all levels have.
