# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# the tree is routed on M5 and above, which have under half the resistance of
# the platform's clock wire average (51 ohm/um), so it is estimated on M5
set_wire_rc -clock -layer M5

# floorplan
set ::lane_master ism_lane
set ::buffer_master fakeram7_256x256
set ::lane_channel_limit 12.0
set ::buffer_keep_out 2.0
set ::buffer_channel 24.0
set ::stream_pin_layer M5
set ::side_pin_layer M4

# scan: the lanes' chains pass straight through, the top adds its own
set ::scan_enable_port scan_en
set ::scan_excluded {*_sync.stage*}
set ::scan_chain_limit 1500
set ::scan_chains {
    {scan_in[32] scan_out[32] clk}
    {scan_in[33] scan_out[33] clk}
    {scan_in[34] scan_out[34] clk}
    {scan_in[35] scan_out[35] clk}
    {scan_in[36] scan_out[36] clk}
    {scan_in[37] scan_out[37] clk}
    {scan_in[38] scan_out[38] clk}
    {scan_in[39] scan_out[39] clk}
    {scan_in[40] scan_out[40] clk}
    {scan_in[41] scan_out[41] reg_clk}
}

# floorplan and scan targets
set ::target_routing_layer M7
