Layout targets
==============

The specification sets targets on the cells, the floorplan and the layers of
each level that sign-off does not judge. ``flow/check_targets.py`` measures
them on the final layout of a level, its DEF and its Verilog netlist, with the
kit's LEFs and, for the top, the partition abstracts. It prints one ``pass`` or
``FAIL`` line for each item with its figure, and it exits with 1 when any item
fails. An input that is missing or cannot be read fails every check that needs
it, so a check that cannot run is never counted as passed.

Targets and their measurement
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - target
     - limit
     - levels
     - measurement
   * - SLVT share
     - at most 28% of the cells
     - slice, tracker, top
     - Instances of the level's own netlist whose master is a core cell of the
       kit's LEFs. A master whose name ends in ``_SL`` is SLVT. SRAMs, and the
       partitions in the top, are macros and are not cells of that level.
   * - utilization
     - above 0 and at most 70%
     - slice, tracker
     - Area of the standard cells and taps plus the SRAMs over the core, which
       is the bounding box of the DEF's rows. The start of 52% (slices) and 50%
       (tracker) is printed beside the figure. The 70% is the maximum of the
       floorplan check.
   * - channels
     - at most 12 um
     - top
     - The partition outlines from the top's DEF and the abstracts' sizes,
       sorted north to south, must be the tracker and then slices 0 to 3. Each
       gap between adjacent outlines is a channel and must be above 0 and at
       most ``CHANNEL_MAX``. The gaps to the die edge are not channels.
   * - pin sides
     - the floorplan check's edge rules
     - slice, tracker, top
     - The floorplan check's own pin-side test on the final DEF's signal pins,
       including ``clk`` at the middle of the west edge.
   * - M6 bands
     - at least a third of the M6 tracks, with no partition M6 in them
     - slice, tracker
     - The bands are the M6 routing blockages that span the partition's width.
       An M6 track (horizontal) is free when a wire of the minimum width on it
       lies wholly inside a band. Every M6 shape of the signal nets, the special
       nets, their vias and the pins is tested against the inside of the bands,
       and the distance of the nearest one is printed.
   * - top layers
     - M7 carries signal wiring, M8 and M9 carry the supply
     - top
     - The top's signal wire length by layer, which must include M7, and the
       supply shapes on M8 and M9. A top with no signal wiring is not routed
       and fails.

Fill, decap and tap cells (LEF classes ``CORE SPACER`` and ``CORE WELLTAP``)
are left out of both sides of the SLVT share, because they hold no logic.
Their number and how many of them are SLVT are printed. Fill and decap are left out of the utilization, and
taps are counted, as in sign-off's utilization figure.

The layer ceilings (nothing above M6 in a partition, no top signal above M7 and
no supply above M9) are judged by sign-off's routing check against the
``[routing]`` limits of each level's limits file, and are not repeated here.

Running the checks
------------------

``make targets`` checks all three levels and fails if any of them fails, and
``make targets-slice``, ``targets-tracker`` and ``targets-top`` check one. The
logs are kept in ``build/targets``. These variables name the inputs:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TARGETS_SLICE_DEF``, ``TARGETS_SLICE_NETLIST``
     - ``build/layout/sdu_slice/routed.def``, ``routed.v``
   * - ``TARGETS_TRACKER_DEF``, ``TARGETS_TRACKER_NETLIST``
     - ``build/layout/sdu_tracker/routed/routed.def``, ``routed.v``
   * - ``TARGETS_TOP_DEF``, ``TARGETS_TOP_NETLIST``
     - ``build/layout/sdu_top/routed.def``, ``routed.v``
   * - ``TARGETS_SLICE_LEF``, ``TARGETS_TRACKER_LEF``
     - ``build/layout/views/sdu_slice.lef``, ``sdu_tracker.lef``

The script itself takes the level, ``--def``, ``--netlist``, ``--lef`` for each
abstract and ``--checks`` for a subset of the level's checks.

Results
-------

``make targets`` was run in the clean build clean-01 on the routed layouts of
slice-12, tracker-08 and top-20, which clean-01 gave exactly, the top on the
abstracts of those partitions. Every item passes. The release build clean-02
of release 1.0 gave the same layouts, and its ``make targets`` passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-12
     - tracker-08
     - top-20
   * - SLVT cells
     - 1,622 of 26,631 (6.1%)
     - 731 of 21,737 (3.4%)
     - 977 of 15,397 (6.3%)
   * - fill, decap and tap cells set aside (SLVT)
     - 36,908 (1,621)
     - 26,131 (732)
     - 45,821 (1,482)
   * - utilization
     - 56.1%
     - 54.6%
     -
   * - channels (um)
     -
     -
     - 10.848 each
   * - pins on their edges
     - 633
     - 811
     - 1,840
   * - free M6 tracks
     - 340 of 1,013 (33.6%)
     - 198 of 591 (33.5%)
     -
   * - partition M6 shapes in the bands
     - 0 of 12,873
     - 0 of 9,670
     -
   * - nearest partition M6 to a band (um)
     - 0.096
     - 0.096
     -
   * - top signal wiring
     -
     -
     - 247,392 um, 43% of it on M7
   * - supply shapes on M8 and M9
     -
     -
     - 856 and 296

Self-test
---------

``make targets-selftest`` runs each case under ``tests/cases/targets``. A case
holds its inputs, the arguments in ``args`` and the exact ``FAIL`` lines that it
must print in ``expect``. A case with an empty ``expect`` must pass, and any
other must exit with 1 and print exactly its lines, so a check that stops
failing, or fails for another reason, fails the self-test. The bad cases are
small DEFs and netlists that differ from the two clean ones in one place.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected result
   * - ``partition_clean``
     - a small tracker with one band of 34 of 101 tracks
     - every check passes
   * - ``top_clean``
     - a small top with five partitions 10 um apart
     - every check passes
   * - ``slvt_share``
     - 5 SLVT cells of 15
     - SLVT fails at 33.3%
   * - ``utilization``
     - 24 more flops in the small tracker
     - utilization fails at 76.3%
   * - ``pin_side``
     - ``released[0]`` on the east edge
     - pin sides fail on ``released[0]``
   * - ``band_wire``
     - an M6 wire and its vias inside the band
     - 3 M6 shapes inside the band
   * - ``band_share``
     - the band one track narrower
     - 33 of 101 tracks (32.7%)
   * - ``channel_wide``
     - slice 0 moved 4 um south
     - the channel below the tracker fails at 14 um
   * - ``top_unrouted``
     - the top's nets without wiring
     - top signal wiring fails
   * - ``missing_layout``
     - a DEF that does not exist
     - channels, pins and layers fail as unreadable
   * - ``cut_short``
     - a DEF cut off inside its nets
     - pins and layers fail as unreadable

Limits of the checks
--------------------

A free track is counted when the wire fits inside the band, without the
minimum spacing of 0.032 um to the abstract's M6 obstruction at the band's
edges. The partitions' own M6 keeps at least 0.096 um from every band, so a top
wire on an edge track is spaced correctly from partition metal. If the top's
router keeps the spacing to the obstruction, it loses the edge track of each
band, and the slice then keeps 330 of 1,013 tracks (32.6%) and the tracker 192 of
591 (32.5%), under a third (figures of slice-10 and tracker-06, whose bands are the
same).

The checks do not test whether the top's own M6 over a partition stays inside
the bands that its abstract leaves open, nor do they compare the abstract's open
bands with the partition's blockages. The SLVT share counts cells, not area or
leakage. Special-net polygons, shielded nets, and pins drawn as polygons or vias
are not read. A layout that uses them fails as unreadable instead of being
judged.
