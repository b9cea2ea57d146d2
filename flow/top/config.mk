FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/outline.mk
include $(FLOW_DIR)/common.mk

export DESIGN_NAME = sdu_top
export DESIGN_NICKNAME = sdu_top

# partitions from their routed layouts: abstracts, slow and fast timing views, and GDS
VIEWS ?= $(FLOW_DIR)/../build/layout/views
PARTITIONS ?= $(FLOW_DIR)/../build/layout
export ADDITIONAL_LEFS = $(VIEWS)/sdu_slice.lef $(VIEWS)/sdu_tracker.lef
# each session's corner picks the partitions' view of that corner
view_corner_WC = ss
view_corner_TC = tt
view_corner_BC = ff
export ADDITIONAL_LIBS = $(VIEWS)/sdu_slice_$(view_corner_$(CORNER)).lib $(VIEWS)/sdu_tracker_$(view_corner_$(CORNER)).lib
# The SRAM library is read as in sign-off, so that the SRAM derate of the constraints finds
# its cell, although the SRAMs lie inside the slices.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_GDS = $(PARTITIONS)/sdu_slice/results/asap7/sdu_slice/base/6_final.gds \
                        $(PARTITIONS)/sdu_tracker/results/asap7/sdu_tracker/routed/6_final.gds

# floorplan
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_CORE_AREA)
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# partitions and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/partitions_top.tcl
# rows reach to half a micron of the partitions' east edges for the bank ports' buffers
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLAN_TCL = $(FLOW_DIR)/scripts/macro_plan_top.tcl
export MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
# the origin grid on which partition and top tracks from M4 to M7 coincide
export MACRO_GRID = 0.192 0.192

# power grid
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl

# placement
export PLACE_DENSITY = 0.55
export MAX_ROUTING_LAYER = M7

# the top's own chains, one for each clock, stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = scan_in[0] scan_out[0] clk scan_in[1] scan_out[1] pclk

# Clock tree to the top's registers and the partitions' clock pins. Each partition's view
# gives its mean register arrival as its clock tree path, so the tree builder balances the
# partitions' port registers against the top's own. The chains are stitched again by leaf
# group once the tree stands, then repair follows on the port budgets.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_gates_top.tcl
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_SL
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -repair_clock_nets -max_skew 20 \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Clock nets route on M5 and above, as the estimates before routing take them; on M4 the
# global route priced the top's tree 40 ps later at FF than routing made it, and hold repair
# there added about 2,800 buffers that the routed design did not need.
export MIN_CLK_ROUTING_LAYER = M5

# repair after the tree, at both corners, each with the partitions' view of that corner
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS)/sdu_slice_ss.lib $(VIEWS)/sdu_tracker_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS)/sdu_slice_ff.lib $(VIEWS)/sdu_tracker_ff.lib
export HOLD_SLACK_MARGIN = 8

# GDS: the partitions' own, whose SRAMs have no layout
export GDS_ALLOW_EMPTY = fakeregfile.*
