source [file dirname $::env(FLOW_SETUP)]/../lib/odb.tcl
source [file dirname $::env(FLOW_SETUP)]/../../scripts/sram_clock.tcl

sram_clock_tap $::buffer_keep_out
global_connect
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(ROATAN_ISM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 952 "timing repair after the tree added [expr {[llength [$block getInsts]] - $before}] cells"
global_connect
report_tns
report_wns
report_worst_slack -min
