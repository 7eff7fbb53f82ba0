# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# the tree is routed on M5 and M6, which have under half the resistance of the
# platform's clock wire average (51 ohm/um), so it is estimated on M5
set_wire_rc -clock -layer M5

# The flow joins supply pins to VDD and VSS only in its final report, so the
# cells that a stage adds are connected when the next stage loads them.
global_connect

# floorplan
set ::sram_master fakeram_256x128
set ::buffer_sram_master fakeram7_64x256
set ::sram_keep_out 2.0
set ::sram_edge_clearance 14.0
set ::work_tier_turned 1
set ::pin_layer M5

# scan
set ::scan_enable_port scan_en
set ::scan_excluded {*u_*sync*}
set ::scan_chain_limit 1500
set ::scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[3] scan_out[3] clk}
    {scan_in[4] scan_out[4] clk}
    {scan_in[5] scan_out[5] clk}
    {scan_in[6] scan_out[6] clk}
    {scan_in[7] scan_out[7] clk}
}

# floorplan targets: the lane's outline follows from the die-area goal and
# the short global route, which leave the placed density outside the SRAMs
# near 0.42
set ::target_lane_utilization 0.80
set ::target_utilization {0.30 0.50}
set ::target_routing_layer M6
