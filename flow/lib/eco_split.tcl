# Far loads of a long net get a buffer of their own.
#
# On the extracted route of the 1.0 GHz lane (run lane-fix-7), the setup
# misses left after sizing lay behind a BUFx12 whose 40 loads sit in two
# groups, 5 to 25 um and 40 to 81 um away: the far group's pins were reached
# 70 to 78 ps after the buffer's output switched. The slew misses were nets
# whose driver stands beside most of its loads while one or two others lie
# about 100 um away (0.330 ns at SS). Sizing cannot mend either, since the
# wire's own resistance sets the delay and the slew at the far end, and a
# larger driver loads the net ahead of it (the second round on lane-fix-7,
# -105.8 ps). Here the far group is cut off and driven by a buffer between
# the driver and the group, so that the driver sees the near loads and one
# pin, and each wire is shorter.

# A net's loads ordered by Manhattan distance from the driver, cut at the
# widest step between neighbours; the loads beyond it are the far group when
# the step is at least $gap um and the group starts at least $reach um away.
proc eco_far_loads {net driver gap reach} {
    lassign [$driver getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm [microns [expr {abs($x - $dx) + abs($y - $dy)}]] $x $y]
    }
    set loads [lsort -real -index 1 $loads]
    set cut -1
    set widest 0.0
    for {set i 1} {$i < [llength $loads]} {incr i} {
        set step [expr {[lindex $loads $i 1] - [lindex $loads [expr {$i - 1}] 1]}]
        if {$step > $widest} {
            set widest $step
            set cut $i
        }
    }
    if {$cut < 1 || $widest < $gap || [lindex $loads $cut 1] < $reach} {
        return {}
    }
    return [lrange $loads $cut end]
}

# The far group of $net moves to a new buffer, which stands $share of the way
# from the driver to the group's centre and is sized by the group's size.
proc eco_split_far {net far why} {
    set block [ord::get_db_block]
    set driver [eco_driver $net]
    set count [llength $far]
    set master_name [expr {$count <= 4 ? "BUFx4f_ASAP7_75t_L" : ($count <= 16 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L")}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1060 "no master $master_name"
    }
    lassign [$driver getLocation] dx dy
    set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double($count)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double($count)}]
    # a group far off gets its buffer halfway, so that the driver's wire and
    # the buffer's are about as long; a nearer one gets it among its loads
    set distance [microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    set share [expr {$distance >= 80.0 ? 0.5 : 0.8}]
    set x [expr {round($dx + $share * ($cx - $dx))}]
    set y [expr {round($dy + $share * ($cy - $dy))}]
    set name [eco_new_name "[$driver getName]_far"]
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
        utl::error FLW 1061 "cannot create $name and its net"
    }
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 1062 "[$net getName] ([[$driver getMaster] getName], $why): $count loads from\
        [format %.1f [lindex $far 0 1]] um on moved to $name ($master_name) at\
        ([format %.1f [microns $x]], [format %.1f [microns $y]]) um"
}

# nets that can take a far buffer: signal nets inside the block, driven by a
# cell that the round may change
proc eco_splittable {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver [eco_driver $net]
    return [expr {$driver ne "NULL" && ![$driver isDoNotTouch]}]
}

# Slew: each net with a pin above the limit less $margin_percent, whose far
# group holds such a pin.
proc eco_split_far_slew {margin_percent gap reach} {
    set block [ord::get_db_block]
    set limit [expr {320.0 * (1.0 - $margin_percent / 100.0)}]
    set_max_transition $limit [current_design]
    set split 0
    foreach name [eco_slew_nets] {
        set net [$block findNet $name]
        if {![eco_splittable $net]} continue
        set far [eco_far_loads $net [eco_driver $net] $gap $reach]
        if {[llength $far] == 0} continue
        set over 0
        foreach load $far {
            set iterm [lindex $load 0]
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > $limit} {
                set over 1
            }
        }
        if {!$over} continue
        eco_split_far $net $far "slew"
        incr split
    }
    set_max_transition 320 [current_design]
    global_connect
    utl::info FLW 1063 "$split nets split for slew"
    return $split
}

# Setup: on each path of up to $count endpoints below $margin ps (the
# session's time unit), the wire with the longest delay from its driver's
# output to the path's load pin, where that delay is at least $wire_ps and the
# load is in a far group of at least $min_loads loads. A buffer before one or
# two far loads adds its own delay and leaves most of the wire: in run
# lane-fixed-1 a split of two loads 102 um away, and a slew split of one load
# 154 um away whose slew was under the limit but not under the round's 10%
# margin, put 30 endpoints of the merge's open_bits up to 47.3 ps short.
proc eco_split_far_setup {margin count wire_ps gap reach min_loads} {
    set block [ord::get_db_block]
    set nets {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
            -slack_max $margin] {
        set previous ""
        set worst 0.0
        set worst_pin ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "input"} {
                set wire [expr {$arrival - $previous}]
                if {$wire > $worst} {
                    set worst $wire
                    set worst_pin $pin
                }
            }
            set previous $arrival
        }
        if {$worst < $wire_ps} continue
        dict lappend nets [get_full_name [get_nets -of_objects $worst_pin]] [get_full_name $worst_pin]
    }
    set split 0
    dict for {name pins} $nets {
        set net [$block findNet $name]
        if {![eco_splittable $net]} continue
        set far [eco_far_loads $net [eco_driver $net] $gap $reach]
        if {[llength $far] < $min_loads} continue
        set far_pins [lmap load $far {
            set iterm [lindex $load 0]
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set critical 0
        foreach pin $pins {
            if {$pin in $far_pins} { set critical 1 }
        }
        if {!$critical} continue
        eco_split_far $net $far "setup"
        incr split
    }
    global_connect
    utl::info FLW 1064 "$split nets split for setup"
    return $split
}

# Legalization of an ECO round: the cells that the round added first, with no
# move limit, since they have no frozen place to keep, and then the resized
# ones within $max_displacement um, the new ones held where they landed; the
# placement is checked once both are done. With the limit on every cell, 16
# new delay cells found no site and the round stopped (DPL-0036, run
# lane-eco-2); with none, resized cells moved up to 9.3 um, 36 of them over
# 5 um (run lane-eco-3). $masters holds the cells of the round's start.
proc eco_legalize_new_first {changed max_displacement masters} {
    set added {}
    set resized {}
    foreach inst $changed {
        if {[dict exists $masters [$inst getName]]} {
            lappend resized $inst
        } else {
            lappend added $inst
        }
    }
    utl::info FLW 1065 "[llength $added] new cells legalized first, then [llength $resized] resized ones within\
        $max_displacement um"
    eco_place_only $added {}
    eco_place_only $resized $max_displacement
    check_placement -verbose
}

# detailed placement of $insts alone, the other placed cells locked meanwhile
proc eco_place_only {insts max_displacement} {
    if {[llength $insts] == 0} {
        return
    }
    set movable {}
    foreach inst $insts { dict set movable [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}
