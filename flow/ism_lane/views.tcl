# the top's views of the routed lane, one corner a session
set corner $::env(ISM_LANE_VIEW)
set views $::env(ISM_LANE_VIEWS)
read_db $::env(ISM_LANE_VIEW_DATABASE)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(ISM_LANE_SDC)
# parasitics of the routed lane, or estimated where the views come early from
# the placed tree
if {$::env(ISM_LANE_VIEW_SPEF) ne ""} {
    read_spef $::env(ISM_LANE_VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_clock_latency

# the model counts from the clock pin, without source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $views
write_timing_model -library_name ism_lane_$corner $views/ism_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ism_lane.lef
}
