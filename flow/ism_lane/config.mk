ISM_LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ISM_LANE_FLOW = $(ISM_LANE_ROOT)/flow/ism_lane

export DESIGN_NAME = ism_lane
export DESIGN_NICKNAME = ism_lane
export PLATFORM = asap7

export VERILOG_FILES = $(ISM_LANE_VERILOG)
export VERILOG_INCLUDE_DIRS = $(ISM_LANE_ROOT)/rtl
export SDC_FILE = $(ISM_LANE_ROOT)/constraints/ism_lane.func.sdc
export ISM_LANE_SDC = $(SDC_FILE)
export FLOW_SETUP = $(ISM_LANE_FLOW)/setup.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# every session
export LAYER_PARASITICS_FILE = $(ISM_LANE_FLOW)/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# repair corners, with the SRAM's single view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synth
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan
export DIE_AREA = 0 0 154.224 288.9
export CORE_AREA = 0.108 0.27 154.116 288.63
export MACRO_PLACEMENT_TCL = $(ISM_LANE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ISM_LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ISM_LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ISM_LANE_ROOT)/scripts/scan_swap.tcl

# place
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(ISM_LANE_ROOT)/scripts/scan_stitch.tcl
# Repair keeps slew and load 20% inside the limits. With none kept, the
# extracted route had 257 pins over the slew limit at SS where the global
# route's estimate left 23.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# cts
export PRE_CTS_TCL = $(ISM_LANE_FLOW)/clock.tcl
export POST_CTS_TCL = $(ISM_LANE_FLOW)/clock_tap.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# The tree stage pads the tree on a global route with the route stage's
# layers, whose variables the flow clears in that stage.
export ISM_LANE_ROUTE_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)
export SETUP_SLACK_MARGIN = 0

# route
# the read data's corners need more vertical tracks than the platform leaves
export PRE_GLOBAL_ROUTE_TCL = $(ISM_LANE_FLOW)/route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(ISM_LANE_ROOT)/scripts/remove_dangling.tcl
