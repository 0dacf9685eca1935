export DESIGN_NAME     = qpc_top
export DESIGN_NICKNAME = qpc_top
export PLATFORM        = asap7

TOP_FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../common)
PROJECT_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)

# netlist, constraints, libraries and the routed slice's views
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/qpc_top/synth/qpc_top.v
export SDC_FILE            ?= $(PROJECT_DIR)/build/qpc_top/synth/qpc_top.sdc
export SLICE_LEF           ?= $(PROJECT_DIR)/build/qpc_slice/views/qpc_slice.lef
export SLICE_SLOW_LIB      ?= $(PROJECT_DIR)/build/qpc_slice/views/qpc_slice_free_slow.lib
export SLICE_FAST_LIB      ?= $(PROJECT_DIR)/build/qpc_slice/views/qpc_slice_free_fast.lib
export SLICE_GDS           ?= $(PROJECT_DIR)/build/qpc_slice/final/qpc_slice.gds
export SLICE_SCAN_CHAINS   ?= $(PROJECT_DIR)/build/qpc_slice/final/scan_chains.txt
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_FAST_LIB)
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_LEF)
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_GDS       = $(SLICE_GDS)
export GDS_ALLOW_EMPTY      = fake.*

# floorplan
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW_DIR)/pins.tcl

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# rows stop 1 um short of every macro, which keeps its M4 pins free for via stacks
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export TAPCELL_TCL         = $(COMMON_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_FLOW_DIR)/write_floorplan_def.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_global_place.tcl
# a buffer at each pin whose one buffer stands more than 15 um from it (flow/common/port_buffers.tcl): the event,
# result, ring and reset ports lie 50 to 80 um from the spine that registers them, and the placer's rebuffers
# drift towards it; the other ports' buffers stand within 12 um of their pins
export PORT_BUFFER_REACH      = 15
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW_DIR)/post_detail_place.tcl

# clock tree
# the skew bound keeps the port registers within the clock check's 30 ps of the mean arrival
# gated branches get as many levels as free ones, or the port registers behind gates arrive late
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -balance_levels -max_skew 25 -max_slew 60
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(PROJECT_DIR)/build/qpc_top/synth/qpc_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# timing repair
# the margin covers the few picoseconds by which hold at the slice ports reads worse in flat timing
export HOLD_SLACK_MARGIN = 5

# routing
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/post_detail_route.tcl
export POST_FILLCELL_TCL     = $(COMMON_FLOW_DIR)/post_fillcell.tcl

# final
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/post_final_report.tcl

# run
export NUM_CORES = 1
export OR_SEED   = 7
