# Fix stage of the routed top at 1.0 GHz, on the routed database as it stands:
# the edits below, repair of slew and hold, then an incremental global and
# detailed route of what they touch. It reads the route stage's final database
# and extracted parasitics, and the lane's views of the fixed lane.
#
# 1. Output buffer clocks. The tree stage hung each output buffer SRAM's clock
#    buffer on the nearest leaf of any register tree, which for both was a
#    gated tree (the input stage's entry clock). Each now takes the nearest leaf
#    of the tree that the SRAM's own clock, in the netlist, feeds.
# 2. Lane 3 ended 36 nm east of the die, since the macro placer put it on the
#    track grid by rounding up. It moves west by whole tracks until it is inside.
# 3. Supply vias in the band along the die edge whose extent meets a signal pin
#    there (the via stacks from the edge straps down to the rails) are
#    removed; the rails keep their other straps.
# 4. The west edge's pins stood in front of the west output buffer, whose M4
#    supply pins run to its west edge at the die edge (28 shorts in run
#    top-fix-1). They move into the longest stretch of the edge that no macro
#    covers (west_pins.tcl, as the floorplan now places them), ahead of step 3,
#    which reads the pins where they end up.
# 5. repair_design for slew and capacitance, setup repair, and hold repair.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_DATABASE)
source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/odb.tcl

# The flow's cells not to use are set where it loads a design, which this
# stage does not do: without them repair_design took HB delay cells as
# repeaters (run top-fix-2: 320, as in top-fix-1)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(ROATAN_ISM_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(FIX_SPEF) {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc eco_nets_of_inst {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

# the cell of a name as the database keeps it, bracketed names with their
# escapes, as the router's messages print them
proc inst_named {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq $name} { return $inst }
    }
    return NULL
}

proc fix_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    utl::info FLW 980 "$label: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
}
fix_report "before the fix"

# every change from here is followed by the global router, with the flow's
# layer settings
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched {}

# 1. output buffer clocks
proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
# the net at the top of the buffer chain above this net
proc tree_root {net} {
    while {1} {
        set driver [buffer_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return NULL }
    }
}
set sram_clock [$block findNet $::env(FIX_SRAM_CLOCK_NET)]
if {$sram_clock eq "NULL"} {
    utl::error FLW 981 "no net $::env(FIX_SRAM_CLOCK_NET)"
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set clocks_flops 0
    foreach iterm [$output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            set clocks_flops 1
            break
        }
    }
    if {!$clocks_flops} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [tree_root $input] eq $sram_clock} {
        lappend leaves $inst
    }
}
utl::info FLW 982 "[llength $leaves] leaf buffers on the tree of [$sram_clock getName]"
foreach inst [instances_of $::buffer_master] {
    set buffer [$block findInst clkbuf_sram_[$inst getName]]
    if {$buffer eq "NULL"} {
        utl::error FLW 983 "[$inst getName] has no clock buffer clkbuf_sram_[$inst getName]"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    if {[tree_root $old] eq $sram_clock} {
        utl::info FLW 984 "[$inst getName] is already on the tree of [$sram_clock getName]"
        continue
    }
    lassign [$buffer getLocation] bx by
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set d [expr {abs($x - $bx) + abs($y - $by)}]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
    }
    set new [[$best findITerm A] getNet]
    $input disconnect
    $input connect $new
    lappend touched [$old getName] [$new getName]
    utl::info FLW 985 "[$buffer getName]: from [$old getName] (tree of [[tree_root $old] getName])\
        to [$new getName], [format %.1f [microns $best_distance]] um away"
}

# 2. lanes inside the die, moved west by whole tracks of the lane's pin layer
set die [$block getDieArea]
set pitch [[$tech findLayer $::env(FIX_LANE_PIN_LAYER)] getPitchX]
foreach lane [instances_of $::lane_master] {
    set box [$lane getBBox]
    set over [expr {[$box xMax] - [$die xMax]}]
    if {$over <= 0} continue
    set step [expr {int(ceil(double($over) / $pitch)) * $pitch}]
    lassign [$lane getLocation] x y
    set status [$lane getPlacementStatus]
    $lane setPlacementStatus PLACED
    $lane setLocation [expr {$x - $step}] $y
    $lane setPlacementStatus $status
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
    }
    utl::info FLW 986 "[$lane getName] ended [microns $over] um east of the die; moved west by [microns $step] um"
}

# 4. west edge pins, out of the macros' reach: each pin's box is redrawn on the
#    nearest track of its layer, and its net is rerouted
source [file dirname [info script]]/west_pins.tcl
set pin_layer [$tech findLayer $::side_pin_layer]
set pin_tracks [[$block findTrackGrid $pin_layer] getGridY]
set moved_pins 0
foreach pin [west_pin_plan $block 2.0] {
    lassign $pin name y
    set target [dbu $y]
    set track [lindex $pin_tracks 0]
    foreach t $pin_tracks {
        if {abs($t - $target) < abs($track - $target)} { set track $t }
    }
    set bterm [$block findBTerm $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        utl::error FLW 992 "west pin $name has [llength $bpins] pin shapes, not one"
    }
    set bpin [lindex $bpins 0]
    set boxes [$bpin getBoxes]
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [$box getTechLayer] ne $pin_layer || [$box xMin] != [$die xMin]} {
        utl::error FLW 993 "west pin $name is not one $::side_pin_layer box on the west edge"
    }
    set half [expr {([$box yMax] - [$box yMin]) / 2}]
    if {[$box yMin] + $half == $track} continue
    set x0 [$box xMin]; set x1 [$box xMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $pin_layer $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]
    lappend touched [[$bterm getNet] getName]
    incr moved_pins
}
utl::info FLW 994 "$moved_pins west edge pins moved"

# 3. supply vias at signal pins on the die edge
set pins {}
set clearance [dbu $::env(FIX_PIN_CLEARANCE)]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}] [$bterm getName]]
        }
    }
}
set edge [dbu 2.0]
set removed_vias 0
set stacks {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
            # only vias wholly in the band along an edge, and no longer than
            # the band is wide: the rails' own M1 to M2 vias run along the
            # rails, and the lowest rail lies wholly in the south band (run
            # top-fix-2 removed its M1 to M2 vias and, as their stack, all 342
            # vias up to its straps, which left the lowest row without VSS)
            if {$x1 - $x0 > $edge || $y1 - $y0 > $edge} continue
            if {!($x1 < [$die xMin] + $edge || $x0 > [$die xMax] - $edge ||
                  $y1 < [$die yMin] + $edge || $y0 > [$die yMax] - $edge)} continue
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1 name
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                    utl::info FLW 987 "[$net getName] via at ([microns $x0], [microns $y0]) removed beside pin $name"
                    lappend stacks [list [$net getName] $x0 $x1 [expr {($y0 + $y1) / 2}]]
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                    break
                }
            }
        }
    }
}
# the rest of each stack, which would otherwise stand unconnected
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            # the stack's vias and the metal patches between them
            if {[$sbox xMax] - [$sbox xMin] > $edge || [$sbox yMax] - [$sbox yMin] > $edge} continue
            set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach stack $stacks {
                lassign $stack stack_net sx0 sx1 sy
                if {$stack_net eq [$net getName] && $cx >= $sx0 && $cx <= $sx1 && abs($cy - $sy) <= [dbu 0.1]} {
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                    break
                }
            }
        }
    }
}
utl::info FLW 988 "$removed_vias supply vias removed at edge pins"

# 5. slew, capacitance, setup and hold; resizing keeps the cells in place
set before_insts [llength [$block getInsts]]
set names_before {}
foreach inst [$block getInsts] { dict set names_before [$inst getName] [[$inst getMaster] getName] }
repair_design -verbose
fix_report "after repair_design, estimated for the changed nets"
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -repair_tns $::env(FIX_SETUP_TNS) \
    -max_passes $::env(FIX_SETUP_PASSES) -skip_last_gasp -verbose
fix_report "after setup repair, estimated for the changed nets"
# HB delay cells serve hold repair only: freed before repair_design, they were
# taken as its repeaters (run top-fix-1: 320 of them, with slews to 0.8 ns)
unset_dont_use [get_lib_cells HB*]
if {[catch {repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -max_buffer_percent 3 -verbose} message]} {
    utl::warn FLW 989 "hold repair stopped: $message"
}
fix_report "after hold repair, estimated for the changed nets"
# a swap to another threshold voltage keeps the cell's outline and pins, so
# such a cell neither moves nor has its nets rerouted
proc vt_family {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
    return $family
}
set added {}
set vt_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $names_before $name]} {
        lappend added $inst
    } elseif {[dict get $names_before $name] eq $master} {
        continue
    } elseif {[vt_family [dict get $names_before $name]] eq [vt_family $master]} {
        incr vt_swaps
        continue
    } else {
        lappend added $inst
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
    }
}
utl::info FLW 990 "repair: [expr {[llength [$block getInsts]] - $before_insts}] cells added, [llength $added] new or resized, $vt_swaps swapped in place to another threshold voltage"

# cells at whose pins the router found no access point in an earlier attempt
# of this stage (run top-fix-2): their nets are rerouted too
foreach name [list {u_encoder.next_rest\[149\]$_DFFE_PP_}] {
    set inst [inst_named $name]
    if {$inst eq "NULL"} {
        utl::error FLW 998 "no cell $name"
    }
    foreach net [eco_nets_of_inst $inst] { lappend touched [$net getName] }
}

# legalize only new and resized cells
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

# reroute what changed
global_connect
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::info FLW 991 "$rerouted nets to reroute"
global_route -end_incremental -verbose
set_propagated_clock [all_clocks]
# The router can stop with DRT-1231 on a pin of a net that the stage did not
# touch (run top-fix-2, first attempt, after an hour). The pin is read from
# this stage's log; the wires of every net of its cell are removed, so that
# the cell's pins get access points, and the router runs again.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {[catch {detailed_route -output_drc $::env(FIX_OUT)/fix_drc.rpt -verbose 1} message]} {incr attempt} {
    flush stdout
    after 2000
    set pin ""
    if {[file readable $log_file]} {
        set file [open $log_file]
        foreach line [split [read $file] \n] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $file
    }
    if {$attempt > 3 || $pin eq ""} {
        utl::error FLW 995 "detailed route stopped: $message"
    }
    # the database keeps the escapes of bracketed names, as the log prints them
    set inst [inst_named [file dirname $pin]]
    if {$inst eq "NULL"} {
        utl::error FLW 996 "detailed route stopped at $pin, whose cell is not found"
    }
    foreach net [lsort -unique [eco_nets_of_inst $inst]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::warn FLW 997 "detailed route stopped at $pin (attempt $attempt): the wires of [$inst getName]'s nets removed, routing again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FIX_OUT)/5_route.odb
