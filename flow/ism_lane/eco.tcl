# Timing ECO round on the routed lane, from the database of the round before
# and its extracted parasitics, timed with ECO_SDC. The 1.05 GHz revision runs
# it at CLK_PERIOD_PS = 952 with the clock tree left alone; the second timing
# round of the 1.0 GHz lane runs it with ECO_CLOCK_REACH set.
source [file dirname [info script]]/../lib/load.tcl
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/eco_split.tcl
# eco_round_end legalizes through eco_legalize, which the 1.0 GHz stages
# also use and whose change would rebuild their databases; the ECO's rounds
# take new cells first without a limit and the resized ones within
# ECO_MAX_DISPLACEMENT (eco_legalize_new_first)
proc eco_legalize {changed {max_displacement {}}} {
    eco_legalize_new_first $changed $max_displacement [dict get $::eco_round masters]
}
load_database $::env(ECO_DATABASE)
time_routed $::env(ECO_SDC) $::env(ECO_SPEF)
eco_report_paths "before the round"

remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental

eco_round_begin

# Register clock pins further than ECO_CLOCK_REACH um from their leaf buffer
# move to the nearest leaf of the same tree and depth (run lane-fix-2: two
# pins 45 um from theirs, at 337 ps of clock slew). 0 leaves the tree as it is.
set touched {}
if {$::env(ECO_CLOCK_REACH) > 0} {
    set touched [eco_clock_reach $::env(ECO_CLOCK_REACH)]
}

# HB delay cells that repair_design took as repeaters become BUFx2 (run
# lane-fix-2: 11, with slews to 0.41 ns on paths that miss setup)
eco_hb_repeaters BUFx2

# far loads of long nets on a buffer of their own, for slew and then for the
# setup paths whose delay lies in one wire; the new cells count in the budget
eco_split_far_slew $::env(ECO_FAR_SLEW_MARGIN) $::env(ECO_FAR_GAP) $::env(ECO_FAR_REACH)
eco_split_far_setup $::env(ECO_SETUP_MARGIN) 200 $::env(ECO_FAR_WIRE) $::env(ECO_FAR_GAP) $::env(ECO_FAR_REACH) \
    $::env(ECO_FAR_LOADS)

# ECO_REROUTE all: the wires of every signal net go ahead of the detailed
# route, which routes the whole lane again in the global route's guides; the
# clock nets keep theirs. With only the nets of the changed cells rerouted
# (run lane-eco-4: 554 cells, 1,090 nets), the router stayed at 2,005
# violations in the channel between the middle SRAM columns from its eighth
# pass to its 64th.
if {$::env(ECO_REROUTE) eq "all"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} { lappend touched [$net getName] }
    }
}

eco_round_end $touched $::env(ECO_OUT)
