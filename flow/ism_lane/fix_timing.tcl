# Timing round of the lane's fix stage, on the database that the clock round
# (fix.tcl) routed and its extracted parasitics. Moving the detoured leaves back
# onto on-time branches took away the late capture clock that the route stage's
# repair had counted on, so setup is repaired again here, with slew and hold,
# and only new and resized cells move.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_DATABASE)
source $::env(FLOW_SETUP)

set ::clock_tree_built 1
read_sdc $::env(ISM_LANE_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(FIX_SPEF) {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]

proc fix_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    utl::info FLW 978 "$label: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
}
fix_report "before the timing round"

remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
repair_design -verbose
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -skip_last_gasp -verbose
# HB delay cells serve hold repair only: freed before repair_design, they were
# taken as its repeaters (run lane-fix-2: 11 of them)
unset_dont_use [get_lib_cells HB*]
if {[catch {repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -max_buffer_percent 3 -verbose} message]} {
    utl::warn FLW 979 "hold repair stopped: $message"
}
fix_report "after repair, estimated for the changed nets"

set added {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    lappend added $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
    }
}
utl::info FLW 969 "[llength $added] cells new or resized"

set movable {}
foreach inst $added { dict set movable [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

global_connect
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 968 "[llength [lsort -unique $touched]] nets to reroute"
global_route -end_incremental -verbose
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(FIX_OUT)/fix_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FIX_OUT)/5_route.odb
