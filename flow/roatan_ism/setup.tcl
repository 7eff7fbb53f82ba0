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
    {scan_in[20] scan_out[20] clk}
    {scan_in[21] scan_out[21] clk}
    {scan_in[22] scan_out[22] clk}
    {scan_in[23] scan_out[23] clk}
    {scan_in[24] scan_out[24] clk}
    {scan_in[25] scan_out[25] clk}
    {scan_in[26] scan_out[26] clk}
    {scan_in[27] scan_out[27] clk}
    {scan_in[28] scan_out[28] reg_clk}
}

# floorplan and scan targets
set ::target_routing_layer M7
