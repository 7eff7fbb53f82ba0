# Timing round on the routed top, with the parasitics extracted from the
# database it starts from and the lane's views after its last round. West
# pins on a rail's line move to the middle of their row, ports without a
# buffer get one, registers far from their clock leaf get a clock buffer
# beside them, and far loads of long nets get a buffer of their own before
# the sizing passes. Hold is mended last, by delay cells in front of each
# endpoint that misses it (flow/lib/eco_hold.tcl). Only new and resized cells
# move, and only the nets they touch are rerouted.
source [file dirname [info script]]/../lib/load.tcl
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/eco_split.tcl
source [file dirname [info script]]/../lib/eco_hold.tcl
source [file dirname [info script]]/west_pins.tcl
source [file dirname [info script]]/fix_ports.tcl
load_database $::env(FIX_DATABASE)
time_routed $::env(ROATAN_ISM_SDC) $::env(FIX_SPEF)
eco_report_paths "before the round"

remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set masters [eco_masters]
set connections [eco_connections]
set pin_nets [fix_west_pins 0.07]
fix_port_buffers BUFx2_ASAP7_75t_L
set clock_nets [fix_clock_far_loads 40 100 BUFx12f_ASAP7_75t_L]
eco_split_far_slew $::env(FIX_FAR_SLEW_MARGIN) $::env(FIX_FAR_GAP) $::env(FIX_FAR_REACH)
eco_split_far_setup $::env(FIX_SETUP_MARGIN) 200 $::env(FIX_FAR_WIRE) $::env(FIX_FAR_GAP) $::env(FIX_FAR_REACH) \
    $::env(FIX_FAR_LOADS)
eco_report "after the port repairs and the far loads' buffers, estimated for the new nets"
eco_fix_timing $::env(FIX_SLEW_MARGIN) $::env(FIX_SETUP_MARGIN) $::env(FIX_HOLD_MARGIN)
eco_hold_at_loads $::env(FIX_LOAD_HOLD_MARGIN) $::env(FIX_LOAD_SETUP_MARGIN) $::env(FIX_LOAD_HOLD_ROUNDS)
eco_report_paths "after hold at the loads, estimated for the new nets"

eco_legalize_and_route [eco_changed $masters] [concat $pin_nets $clock_nets [eco_reconnected $connections]] \
    $::env(FIX_OUT)/fix_drc.rpt $::env(FIX_MAX_DISPLACEMENT)
write_db $::env(FIX_OUT)/5_route.odb
