# After the global route's repairs, on its parasitics: the port repairs that
# the fix stage made on the routed top, and hold mended at the loads
# (flow/lib/eco_hold.tcl), so that the detailed route takes the new cells with
# everything else. The same repairs made as a round on the routed top-final-1
# (run top-fix-3) put in 7,578 delay cells and rerouted 13,340 nets: the
# incremental global route left 520 gcells over capacity and the detailed
# route read 102,817 violations after its second pass, far from an end.
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/eco_split.tcl
source [file dirname [info script]]/../lib/eco_hold.tcl
source [file dirname [info script]]/fix_ports.tcl

global_route -start_incremental
fix_port_buffers BUFx2_ASAP7_75t_L
fix_clock_far_loads 40 100 BUFx12f_ASAP7_75t_L
eco_report "global route, before hold at the loads"
eco_hold_at_loads 10 10 8
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_incremental.rpt
# The delay cells crowd their endpoints' gcells, which the incremental route
# of the new nets alone cannot relieve (run top-fix-3: 520 gcells over). The
# whole design is routed again, and the stage stops on any overflow left.
#
# Slew and setup are then repaired around the delay cells, which are held as
# they are, in the order of the flow's own repair after the global route:
# repair on the estimate, then the incremental route of what changed. The
# edits made in an incremental route after the flow's last estimate stay on
# the estimator's list of invalid nets through a new estimate from the global
# route, and the repair then stops at its start (EST-0104, runs top-grt-6 to
# -9). An estimate from the placement empties the list first.
#
# repair_design runs with the delay cells free: it stops with RSZ-3006 where a
# net that it buffers has a load that is held (run top-grt-12). The delay
# cells that it resizes to another master are counted.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
eco_report "global route, after hold at the loads"
set delay_count [llength [get_cells -quiet -filter "ref_name =~ HB*" *]]
repair_design
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
utl::info FLW 1087 "slew repair around the delay cells: [expr {$delay_count - [llength $delay_cells]}] of $delay_count taken to another master"
set_dont_touch $delay_cells
repair_timing -setup -setup_margin 0 -skip_buffer_removal
unset_dont_touch $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
eco_report "global route, after setup repaired"

# cells that cost an endpoint its setup on the new route come out again
global_route -start_incremental
eco_hold_give_back 0 3
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_give_back.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
eco_report_paths "global route, after setup given back"
report_check_types -max_slew -max_capacitance -violators
