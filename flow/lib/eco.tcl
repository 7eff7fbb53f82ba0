# Procedures of a timing ECO round on a routed database: edits, then only new
# and resized cells are legalized and only the nets they touch are rerouted.
# Sourced by a level's round script after read_db, the SDC and the parasitics.

proc eco_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    utl::info FLW 970 "$label: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
}

# master name of every instance, to find what a round changed
proc eco_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# instances that are new or have another master than in $masters
proc eco_changed {masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        lappend changed $inst
    }
    return $changed
}

# signal nets on the pins of these instances
proc eco_nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
    }
    return $nets
}

# the output driver of a net, or NULL
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# the net at the top of the buffer chain above a clock net, and how many
# buffers lie between
proc eco_tree_root {net} {
    set depth 0
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [list $net $depth]
        }
        set net [[$driver findITerm A] getNet]
        incr depth
        if {$net eq "NULL"} { return [list NULL $depth] }
    }
}

# Register clock pins further than $reach um from the buffer that drives them
# are moved to the nearest buffer that drives register clock pins, has the same
# tree root and stands at the same depth. Returns the nets touched.
proc eco_clock_reach {reach} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend leaves [list $inst {*}[eco_tree_root $output]]
                break
            }
        }
    }
    set touched {}
    set moved 0
    foreach leaf $leaves {
        lassign $leaf inst root depth
        set net [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] bx by
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {[microns [expr {abs($x - $bx) + abs($y - $by)}]] <= $reach} continue
            set best NULL
            set best_distance 0
            foreach other $leaves {
                lassign $other candidate other_root other_depth
                if {$candidate eq $inst || $other_root ne $root || $other_depth != $depth} continue
                lassign [$candidate getLocation] cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "NULL" || $d < $best_distance} {
                    set best $candidate
                    set best_distance $d
                }
            }
            if {$best eq "NULL" || [microns $best_distance] >= [microns [expr {abs($x - $bx) + abs($y - $by)}]]} {
                utl::warn FLW 971 "[[$iterm getInst] getName]/CLK: no nearer leaf than [$inst getName]"
                continue
            }
            set new [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $new
            lappend touched [$net getName] [$new getName]
            incr moved
            utl::info FLW 972 "[[$iterm getInst] getName]/CLK from [$net getName],\
                [format %.1f [microns [expr {abs($x - $bx) + abs($y - $by)}]]] um, to [$new getName],\
                [format %.1f [microns $best_distance]] um"
        }
    }
    utl::info FLW 973 "$moved register clock pins moved to a nearer leaf"
    return $touched
}

# HB delay cells are for hold repair; where repair_design took one as a
# repeater (any instance of an HB master not named hold*), it becomes the
# buffer of the same threshold voltage. Returns the instances swapped.
proc eco_hb_repeaters {buffer} {
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^HB[0-9]+x[a-z0-9]+_ASAP7_75t_([A-Z]+)$} $master -> vt]} continue
        if {[string match hold* [$inst getName]]} continue
        set target [[ord::get_db] findMaster ${buffer}_ASAP7_75t_$vt]
        if {$target eq "NULL"} {
            utl::error FLW 974 "no master ${buffer}_ASAP7_75t_$vt"
        }
        $inst swapMaster $target
        lappend swapped $inst
    }
    utl::info FLW 975 "[llength $swapped] HB repeaters swapped to $buffer"
    return $swapped
}

# legalize the changed instances only, then reroute the touched nets
# incrementally (global_route -start_incremental must have been called)
proc eco_legalize_and_route {changed touched drc_report} {
    set block [ord::get_db_block]
    set movable {}
    foreach inst $changed { dict set movable [$inst getName] 1 }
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
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    utl::info FLW 976 "[llength $changed] cells new or resized, $rerouted nets to reroute"
    global_route -end_incremental -verbose
    set_propagated_clock [all_clocks]
    detailed_route -output_drc $drc_report -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}
