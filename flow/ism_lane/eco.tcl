# Timing ECO round on the routed lane: the database of the round before, its
# extracted parasitics at the slow and fast corners, and the SDC in ECO_SDC
# (the 1.0 GHz SDC for the second timing round, a faster one for a revision).
#
# 1. Register clock pins further than ECO_CLOCK_REACH um from their leaf buffer
#    move to the nearest leaf of the same tree and depth (run lane-fix-2: two
#    pins 45 um from theirs, at 337 ps of clock slew).
# 2. HB delay cells that repair_design took as repeaters become BUFx2 (run
#    lane-fix-2: 11, with slews to 0.41 ns on paths that miss setup).
# 3. repair_design; setup repair with ECO_SETUP_MARGIN, since the estimate of
#    the nets that a round changes read 128 ps better than their extraction in
#    the first timing round; then hold repair with the HB cells freed.
# 4. Only new and resized cells are legalized, and only the nets they touch
#    are rerouted.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_DATABASE)
source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/odb.tcl
source [file dirname [info script]]/../lib/eco.tcl

# The flow's cells not to use are set where it loads a design, which this
# stage does not do: without them repair_design took HB delay cells as
# repeaters (run top-fix-2: 320, as in top-fix-1)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(FIX_SPEF) {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
eco_report "before the round"

remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental

set masters [eco_masters]
set touched [eco_clock_reach $::env(ECO_CLOCK_REACH)]
set swapped [eco_hb_repeaters BUFx2]
eco_report "after the clock and repeater edits, estimated for the changed nets"

repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
eco_report "after setup repair, estimated for the changed nets"
unset_dont_use [get_lib_cells HB*]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 3 -verbose} message]} {
    utl::warn FLW 977 "hold repair stopped: $message"
}
eco_report "after hold repair, estimated for the changed nets"

set changed [eco_changed $masters]
eco_legalize_and_route $changed [concat $touched [eco_nets_of $changed]] $::env(FIX_OUT)/fix_drc.rpt
write_db $::env(FIX_OUT)/5_route.odb
