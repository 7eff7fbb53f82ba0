# Edits on a routed database: only new and resized cells are legalized, and
# only the nets that they or the edits touch are rerouted.
source [file dirname [info script]]/odb.tcl

proc eco_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    utl::info FLW 1001 "$label: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
}

# totals over both corners, then the worst setup path at the slow corner and
# the worst hold path at the fast one
proc eco_report_paths {label} {
    eco_report $label
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew cap fanout} -digits 1
}

# master name of every instance, to find what a round changed
proc eco_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# cells that count for the change budget: placed standard cells, taps and
# fillers excluded
proc eco_counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst isPlaced] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

# master of every counted cell of another database, such as the frozen one
proc eco_masters_of {path} {
    if {![file readable $path]} {
        utl::error FLW 1012 "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set masters {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[eco_counted $inst]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    odb::dbDatabase_destroy $db
    return $masters
}

# counted cells added, removed or given another master since $frozen
proc eco_change_count {frozen} {
    set changed 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_counted $inst]} continue
        set name [$inst getName]
        if {![dict exists $frozen $name]} {
            incr changed
            continue
        }
        incr kept
        if {[dict get $frozen $name] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    expr {$changed + [dict size $frozen] - $kept}
}

# The clock tree stays as built: its cells and nets are kept from repair
# until eco_release_clock_tree, so that the database is written without the
# marks
proc eco_hold_clock_tree {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend held $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend held [$iterm getInst]
            }
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    utl::info FLW 1013 "[llength $held] clock nets and tree cells kept from repair"
    return $held
}

proc eco_release_clock_tree {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Setup repair with the moves in $moves (repair_timing's -sequence), in steps
# of $step passes, stopped once the cells changed since $frozen reach
# $budget. Pin swaps, cloning and buffer removal change the netlist beyond
# what the ECO allows, so they are left out.
proc eco_repair_setup {frozen budget margin step moves} {
    while {[sta::worst_slack_cmd max] * 1e12 < $margin} {
        set count [eco_change_count $frozen]
        if {$count >= $budget} {
            utl::warn FLW 1014 "setup repair stopped at the change budget, $count of $budget cells"
            break
        }
        repair_timing -setup -setup_margin $margin -max_passes $step -sequence $moves -skip_last_gasp -verbose
        utl::info FLW 1015 "[eco_change_count $frozen] of $budget cells changed,\
            setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
        if {[eco_change_count $frozen] == $count} break
    }
    eco_trim_swaps $frozen $budget
}

# A repair step can swap far more cells than it needs (run eco1 of the
# previous outline's lane: 1,466 threshold swaps in one step of 200
# iterations, 1,517 changed cells against a budget of 1,169). Where the count
# is over $budget, threshold swaps are taken back to the frozen master, those
# with the most setup slack at their output first, until it is within.
proc eco_trim_swaps {frozen budget} {
    set over [expr {[eco_change_count $frozen] - $budget}]
    if {$over <= 0} {
        return
    }
    set swaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen $name]} continue
        set old [dict get $frozen $name]
        set master [[$inst getMaster] getName]
        if {$old eq $master || [eco_vt_family $old] ne [eco_vt_family $master]} continue
        set slack -1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                set slack [get_property $pin slack_max]
            }
        }
        lappend swaps [list $slack $inst $old]
    }
    set taken 0
    foreach swap [lsort -real -decreasing -index 0 $swaps] {
        if {$taken >= $over} break
        lassign $swap slack inst old
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr taken
    }
    utl::info FLW 1018 "$taken threshold swaps taken back to stay within $budget changed cells,\
        setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    if {[eco_change_count $frozen] > $budget} {
        utl::error FLW 1019 "[eco_change_count $frozen] cells changed, above the budget of $budget"
    }
}

# Hold repair with delay cells, as many as the budget leaves. HB cells are
# freed only here, because repair_design takes them as repeaters.
proc eco_repair_hold {frozen budget margin} {
    set left [expr {$budget - [eco_change_count $frozen]}]
    if {$left <= 0} {
        utl::warn FLW 1016 "no hold repair: the change budget of $budget cells is spent"
        return
    }
    set percent [expr {100.0 * $left / [llength [[ord::get_db_block] getInsts]]}]
    set port_nets [eco_port_nets 1]
    unset_dont_use [get_lib_cells HB*]
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -skip_pin_swap \
            -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
        utl::warn FLW 1017 "hold repair stopped: $message"
    }
    set_dont_use [get_lib_cells HB*]
    foreach net $port_nets { $net setDoNotTouch 0 }
    eco_trim_swaps $frozen $budget
}

# signal nets on the block's ports, marked or released for repair
proc eco_port_nets {mark} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        $net setDoNotTouch $mark
        lappend nets $net
    }
    return $nets
}

proc eco_vt_family {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
    return $family
}

# Instances that are new or have another master than in $masters. A swap to
# another threshold voltage keeps the cell's outline and pins, so such a cell
# is left where it stands and its nets keep their wires.
proc eco_changed {masters} {
    set changed {}
    set added 0
    set vt_swaps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] eq $master} {
            continue
        } elseif {[eco_vt_family [dict get $masters $name]] eq [eco_vt_family $master]} {
            incr vt_swaps
            continue
        }
        lappend changed $inst
    }
    utl::info FLW 1002 "$added cells added, [llength $changed] new or resized,\
        $vt_swaps swapped in place to another threshold voltage"
    return $changed
}

# the pins of every signal net, to find the nets whose connections a round
# changed: pin swaps, removed buffers and moved loads
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc eco_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set connections [$net getName] [eco_net_pins $net]
    }
    return $connections
}

proc eco_reconnected {connections} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $connections $name] || [dict get $connections $name] ne [eco_net_pins $net]} {
            lappend nets $name
        }
    }
    return $nets
}

# signal nets on the pins of these instances, by name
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

# The cell of a name as the database keeps it. Bracketed names keep their
# escapes there, as the router's messages print them, so findInst misses them.
proc eco_inst_named {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq $name} { return $inst }
    }
    return NULL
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
                utl::warn FLW 1003 "[[$iterm getInst] getName]/CLK: no nearer leaf than [$inst getName]"
                continue
            }
            set new [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $new
            lappend touched [$net getName] [$new getName]
            incr moved
            utl::info FLW 1004 "[[$iterm getInst] getName]/CLK from [$net getName],\
                [format %.1f [microns [expr {abs($x - $bx) + abs($y - $by)}]]] um, to [$new getName],\
                [format %.1f [microns $best_distance]] um"
        }
    }
    utl::info FLW 1005 "$moved register clock pins moved to a nearer leaf"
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
            utl::error FLW 1006 "no master ${buffer}_ASAP7_75t_$vt"
        }
        $inst swapMaster $target
        lappend swapped $inst
    }
    utl::info FLW 1007 "[llength $swapped] HB repeaters swapped to $buffer"
    return $swapped
}

# Legalize the changed instances only, then reroute the touched nets
# incrementally, after global_route -start_incremental
proc eco_legalize_and_route {changed touched drc_report {max_displacement {}}} {
    eco_legalize $changed $max_displacement
    eco_route $changed $touched $drc_report
}

# Other cells are locked while the placer runs, so that only the changed ones
# move, and no further than max_displacement um where it is given.
proc eco_legalize {changed {max_displacement {}}} {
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
    if {$max_displacement eq ""} {
        detailed_placement
    } else {
        detailed_placement -max_displacement $max_displacement
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# the wires of the touched nets go, and the routers take them up again
proc eco_route {changed touched drc_report} {
    set block [ord::get_db_block]
    global_connect
    set rerouted 0
    foreach name [lsort -unique [concat $touched [eco_nets_of $changed]]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    utl::info FLW 1008 "[llength $changed] cells to legalize, $rerouted nets to reroute"
    # The detailed router clears the few gcells of overflow that legalized,
    # larger cells can leave (run lane-close-3's fix round: 9 at M2 to M6).
    global_route -end_incremental -allow_congestion -verbose
    set_propagated_clock [all_clocks]

    # The router can stop with DRT-1231 on a pin of a net that the round did
    # not touch (run top-fix-2, first attempt, after an hour), or with
    # DRT-0206 on a net that it could not connect. The attempt's own part of
    # the stage's log names the pin or the net, the wires of the cell's nets
    # or of the net are removed, and the router runs again.
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set offset [expr {[file exists $log_file] ? [file size $log_file] : 0}]
    for {set attempt 1} {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {incr attempt} {
        flush stdout
        after 2000
        set pin ""
        set broken ""
        if {[file readable $log_file]} {
            set file [open $log_file]
            seek $file $offset
            foreach line [split [read $file] \n] {
                regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
                regexp {^INSTTERM: \(INST/CELL/TERM/NET\) \S+ \S+ \S+ (\S+)} $line -> broken
            }
            set offset [tell $file]
            close $file
        }
        if {$attempt > 3 || ($pin eq "" && $broken eq "")} {
            utl::error FLW 1009 "detailed route stopped: $message"
        }
        set nets {}
        if {$pin ne ""} {
            set inst [eco_inst_named [file dirname $pin]]
            if {$inst eq "NULL"} {
                utl::error FLW 1010 "detailed route stopped at $pin, whose cell is not found"
            }
            set nets [eco_nets_of [list $inst]]
        } else {
            set nets [list $broken]
        }
        foreach name [lsort -unique $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        utl::warn FLW 1011 "detailed route stopped at [expr {$pin ne "" ? $pin : "net $broken"}] (attempt $attempt):\
            the wires of [join [lsort -unique $nets] {, }] removed, routing again"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# The change budget of a round, counted from the frozen database over every
# round, and the cells, connections and clock tree as the round finds them
proc eco_round_begin {} {
    set frozen [eco_masters_of $::env(ECO_FROZEN)]
    set ::eco_round [dict create frozen $frozen \
        budget [expr {int($::env(ECO_CHANGE_BUDGET) / 100.0 * [dict size $frozen])}] \
        hold_reserve [expr {int($::env(ECO_HOLD_RESERVE) / 100.0 * [dict size $frozen])}] \
        masters [eco_masters] connections [eco_connections] clock_tree [eco_hold_clock_tree]]
    utl::info FLW 1030 "[dict size $frozen] cells in the frozen database,\
        budget [dict get $::eco_round budget] changed cells, [eco_change_count $frozen] changed so far"
}

# Slew, then setup, then hold, within the budget; then only
# the changed cells are legalized and only the nets that they or the edits
# touched are rerouted. The legalized database is kept, since the detailed
# route of a whole block can run out of memory on a shared machine (eco1 of
# the previous outline's lane, at 24.6 GB).
proc eco_round_end {touched out} {
    dict with ::eco_round {
        eco_repair_slew $::env(ECO_SLEW_MARGIN)
        eco_split_slew $::env(ECO_SLEW_MARGIN)
        eco_repeat_slew $::env(ECO_SLEW_MARGIN) BUFx12f_ASAP7_75t_L
        eco_report "after slew repair"
        eco_repair_setup $frozen [expr {$budget - $hold_reserve}] $::env(ECO_SETUP_MARGIN) $::env(ECO_SETUP_STEP) \
            $::env(ECO_SETUP_MOVES)
        eco_report "after setup repair, estimated for the changed nets"
        eco_repair_hold $frozen $budget $::env(ECO_HOLD_MARGIN)
        eco_report "after hold repair, estimated for the changed nets"
        eco_release_clock_tree $clock_tree
        utl::info FLW 1031 "[eco_change_count $frozen] cells changed since the frozen database, budget $budget"

        set changed [eco_changed $masters]
        eco_legalize $changed $::env(ECO_MAX_DISPLACEMENT)
        write_db $out/eco_placed.odb
        eco_route $changed [concat $touched [eco_reconnected $connections]] $out/eco_drc.rpt
    }
    write_db $out/5_route.odb
    write_sdc -no_timestamp $out/5_route.sdc
}

# Slew misses on the extracted route are mended by sizing up the net's
# driver, a step at a time within its function and threshold voltage, until
# the slews of the session's report stand $margin percent inside the limit.
# Sizing keeps the net and its extracted parasitics, where repair_design's
# buffers leave new nets that the session times without wires (run
# lane-close-3's fix round: a BUFx2 repeater before a 58.6 fF net, 0.39 ns of
# slew at sign-off).
proc eco_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne ""} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

proc eco_next_size {cell} {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive suffix vt]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    set best_area 0
    foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set name [get_property $candidate name]
        if {![regexp "^[string map {. \\.} $base]x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} continue
        if {[get_property $candidate dont_use]} continue
        set candidate_area [get_property $candidate area]
        if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
            set best $name
            set best_area $candidate_area
        }
    }
    return $best
}

proc eco_repair_slew {margin_percent {rounds 10}} {
    set limit [expr {320.0 * (1.0 - $margin_percent / 100.0)}]
    set_max_transition $limit [current_design]
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [eco_slew_violators]
        utl::info FLW 1040 "slew round $round: [llength $drivers] drivers of nets above [format %.0f $limit] ps"
        if {[llength $drivers] == 0} break
        set changed 0
        foreach cell $drivers {
            set next [eco_next_size $cell]
            if {$next eq "" || [sta::sta_to_db_inst [get_cells $cell]] eq "NULL"} {
                utl::warn FLW 1041 "$cell ([get_property [get_cells $cell] ref_name]): no larger size"
                continue
            }
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$next] 0]
            dict set resized $cell 1
            incr changed
        }
        if {$changed == 0} break
    }
    set_max_transition 320 [current_design]
    utl::info FLW 1042 "[dict size $resized] drivers sized up for slew"
    return [dict keys $resized]
}

# a name for a new cell and its net that no earlier round has taken
proc eco_new_name {stem} {
    set block [ord::get_db_block]
    set name $stem
    for {set count 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr count} {
        set name ${stem}_$count
    }
    return $name
}

# Nets whose slew sizing cannot mend are long wires behind the largest buffer
# (run lane-close-4's fix round: a BUFx24 with 69 loads, 0.338 ns at FF).
# Each gets a second buffer of the same size, placed among the loads farther
# from the first, which takes them over and is driven by the first. A copy on
# the first buffer's input put a long wire and a second BUFx24 on that net,
# and its input read 0.52 to 0.66 ns at sign-off (run lane-fix-6 and its
# ECO round). The resizer's own net repair chose BUFx2 repeaters for such
# nets, sized on a wire estimate that lies about a third below the extracted
# slews.
proc eco_split_slew {margin_percent} {
    set block [ord::get_db_block]
    set limit [expr {320.0 * (1.0 - $margin_percent / 100.0)}]
    set_max_transition $limit [current_design]
    set split 0
    foreach cell [eco_slew_violators] {
        set inst [sta::sta_to_db_inst [get_cells $cell]]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || [eco_next_size $cell] ne ""} continue
        set net [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] dx dy
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
        }
        if {[llength $loads] < 4 || [llength [$net getBTerms]] > 0} continue
        set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]))}]
        set name [eco_new_name "[$inst getName]_split"]
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        if {$copy eq "NULL" || $copy_net eq "NULL"} {
            utl::error FLW 1048 "cannot create $name and its net"
        }
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        [$copy findITerm A] connect $net
        [$copy findITerm Y] connect $copy_net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr split
        utl::info FLW 1044 "[$inst getName] ([$master getName], [llength $loads] loads): [llength $far] far loads\
            moved to $name at ([format %.1f [microns $x]], [format %.1f [microns $y]]) um"
    }
    set_max_transition 320 [current_design]
    global_connect
    utl::info FLW 1043 "$split nets split for slew"
}

# signal nets with a pin above the slew limit, by name
proc eco_slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    return [dict keys $nets]
}

# Nets that stay above the limit once their driver is sized are long wires,
# whose own resistance sets the slew at the far loads (run lane-close-4's fix
# stage: a BUFx12 over 90 um to 16 loads read 336.6 ps, and 332.8 ps as a
# BUFx24). A repeater halfway between the driver and the loads' centre takes
# every load, so that each wire is about half as long. Behind a logic cell
# that has no larger size, it stands a fifth of the way.
proc eco_repeat_slew {margin_percent master} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $master]
    if {$buffer eq "NULL"} {
        utl::error FLW 1045 "no master $master"
    }
    set limit [expr {320.0 * (1.0 - $margin_percent / 100.0)}]
    set_max_transition $limit [current_design]
    set repeated 0
    foreach name [eco_slew_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 0} continue
        lassign [$driver getLocation] dx dy
        set cx 0.0
        set cy 0.0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        # a logic driver that sizing could not mend is relieved next to it
        set share [expr {[string match BUF* [[$driver getMaster] getName]] ? 0.5 : 0.2}]
        set x [expr {round($dx + $share * ($cx / [llength $loads] - $dx))}]
        set y [expr {round($dy + $share * ($cy / [llength $loads] - $dy))}]
        set repeater_name [eco_new_name "[$driver getName]_repeat"]
        set repeater [odb::dbInst_create $block $buffer $repeater_name]
        set repeater_net [odb::dbNet_create $block "${repeater_name}_net"]
        if {$repeater eq "NULL" || $repeater_net eq "NULL"} {
            utl::error FLW 1048 "cannot create $repeater_name and its net"
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $repeater_net
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        incr repeated
        utl::info FLW 1046 "$name ([[$driver getMaster] getName], [llength $loads] loads): repeater $repeater_name\
            at ([format %.1f [microns $x]], [format %.1f [microns $y]]) um"
    }
    set_max_transition 320 [current_design]
    global_connect
    utl::info FLW 1047 "$repeated nets given a repeater for slew"
}

# Hold cells kept as they are, or released. Sizing may take a delay cell for
# a buffer where hold allows it, but once hold repair has put new ones in, a
# further setup pass must size around them: on cmd_word[7] the sized delay
# cell got a new one behind it and the input missed setup by 9.0 ps at
# sign-off (run lane-close-4's fix stage). Held in every setup pass, they
# left the stream inputs 17.7 ps short behind two HB4 cells each.
proc eco_hold_cells {mark} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $mark
            lappend cells $inst
        }
    }
    return $cells
}

# A timing round of the 1.0 GHz fix stages. Slew and setup are repaired by
# sizing and threshold swaps alone, which keep every net and its extracted
# parasitics. Buffers that repair adds drive new nets, which the session
# times without wires: the round that let repair_design and setup repair
# buffer estimated +2.9 ps and came out at -281.2 ps at sign-off (run
# lane-close-3). Hold delay cells sit beside their loads, on short new nets.
proc eco_fix_timing {slew_margin setup_margin hold_margin} {
    eco_repair_slew $slew_margin
    eco_split_slew $slew_margin
    eco_repeat_slew $slew_margin BUFx12f_ASAP7_75t_L
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" -skip_last_gasp -verbose
    eco_report "after setup repair"
    # Port nets keep their wires: a delay cell that hold repair put on
    # in_data[356] beside its pin could not be connected (DRT-0206), and the
    # ports' hold is the budgets' business
    set port_nets [eco_port_nets 1]
    unset_dont_use [get_lib_cells HB*]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3 -verbose} message]} {
        utl::warn FLW 979 "hold repair stopped: $message"
    }
    set_dont_use [get_lib_cells HB*]
    foreach net $port_nets { $net setDoNotTouch 0 }
    eco_report "after hold repair"

    # setup again around the new hold cells
    eco_hold_cells 1
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" -skip_last_gasp -verbose
    eco_hold_cells 0
    eco_report_paths "after repair, estimated for the changed nets"
    report_check_types -max_slew -max_capacitance -violators
}
