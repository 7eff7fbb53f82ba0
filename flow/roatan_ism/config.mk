ROATAN_ISM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROATAN_ISM_FLOW = $(ROATAN_ISM_ROOT)/flow/roatan_ism

export DESIGN_NAME = roatan_ism
export DESIGN_NICKNAME = roatan_ism
export PLATFORM = asap7

export VERILOG_FILES = $(ROATAN_ISM_VERILOG)
export VERILOG_INCLUDE_DIRS = $(ROATAN_ISM_ROOT)/rtl
export SDC_FILE = $(ROATAN_ISM_ROOT)/constraints/roatan_ism.func.sdc
export ROATAN_ISM_SDC = $(SDC_FILE)
export FLOW_SETUP = $(ROATAN_ISM_FLOW)/setup.tcl

# output buffers and the lane abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(ROATAN_ISM_LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(ROATAN_ISM_LANE_SLOW_LIB)

# every session
export LAYER_PARASITICS_FILE = $(ROATAN_ISM_FLOW)/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# repair corners, each with the lane's view of that corner and the buffers' single view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(ROATAN_ISM_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(ROATAN_ISM_LANE_FAST_LIB)

# synth
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan
export DIE_AREA = 0 0 694.224 365.04
export CORE_AREA = 0 0.27 694.224 365.04
export MACRO_PLACEMENT_TCL = $(ROATAN_ISM_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ROATAN_ISM_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ROATAN_ISM_FLOW)/pins.tcl
export ROATAN_ISM_PIN_ORDER = $(ROATAN_ISM_FLOW)/pin_order.txt
export POST_FLOORPLAN_TCL = $(ROATAN_ISM_ROOT)/scripts/scan_swap.tcl

# place
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(ROATAN_ISM_FLOW)/place_anchor.tcl
export POST_GLOBAL_PLACE_TCL = $(ROATAN_ISM_FLOW)/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(ROATAN_ISM_FLOW)/place_repair.tcl

# cts
export PRE_CTS_TCL = $(ROATAN_ISM_FLOW)/clock.tcl
export POST_CTS_TCL = $(ROATAN_ISM_FLOW)/clock_tap.tcl
# Without -no_insertion_delay the tree builder puts every clock gate on a
# macro tree of its own and delays the register tree behind chains of delay
# buffers to the deepest gated subtree, which clocked the encoder's entry
# gates up to 320 ps before the registers that drive their enables (run
# top-clock-7).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0

# route
# The stock 30 congestion iterations, and no overflow allowed at the end.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The repair after global routing leaves hold alone, for the reason given at
# the tree stage: a margin far below the worst miss gives it no endpoint.
export HOLD_SLACK_MARGIN = -1000
export POST_GLOBAL_ROUTE_TCL = $(ROATAN_ISM_FLOW)/route_hold.tcl

# final
# The kit has no layout for the fakeram macros, so the SRAMs of both levels stay
# empty cells in the GDS. The lane's own GDS is merged in once it is written,
# and until then the lane is an empty cell too.
export ADDITIONAL_GDS = $(wildcard $(ROATAN_ISM_LANE_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard $(ROATAN_ISM_LANE_GDS)),,|ism_lane)
