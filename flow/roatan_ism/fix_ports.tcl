# Port repairs of the top's fix stage, on the routed database.

# West edge pins within $reach um of a supply rail's row line move to the
# middle of the row, where the plan of west_pins.tcl now puts them. On the
# new outline 13 of them stood where the rails' via stacks to the first M5
# straps leave M4 pads at the edge, and sign-off's routing check read a short
# to VSS on each (run top-final-1). The others keep their place and wires.
# Returns the nets of the pins that moved.
proc fix_west_pins {reach} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set row_y [lindex [$row getOrigin] 1]
    set row_height [[$row getSite] getHeight]
    set moved {}
    foreach pin [west_pin_plan $block 2.0] {
        lassign $pin name y
        set bterm [$block findBTerm $name]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $row_y) % $row_height}]
        if {min($offset, $row_height - $offset) >= [dbu $reach]} continue
        place_pin -pin_name $name -layer $::side_pin_layer -location [list 0.0 $y] \
            -pin_size {0.4 0.024} -force_to_die_boundary
        set net [$bterm getNet]
        if {$net ne "NULL"} { lappend moved [$net getName] }
    }
    utl::info FLW 1070 "[llength $moved] west edge pins moved off the rails' rows"
    return $moved
}

# A signal port whose net reaches logic other than a buffer gets a buffer of
# its own beside its pin, which takes every load of the port's net. The
# tree stage's setup repair removed the input buffers of scan_in[20] to [23],
# whose nets then went straight to the first scan flops (run top-final-1).
# Returns the nets that changed.
proc fix_port_buffers {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1071 "no master $master_name"
    }
    set changed {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set name [eco_new_name "port_buffer_[regsub -all {[\[\]]} [$bterm getName] _]"]
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block "${name}_net"]
        if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
            utl::error FLW 1072 "cannot create $name and its net"
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation [expr {max([$box xMin], [dbu 1.0])}] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend changed [$net getName] "${name}_net"
        utl::info FLW 1073 "[$bterm getName]: its loads moved behind $name ($master_name)"
    }
    global_connect
    return $changed
}

# Register clock pins far from their leaf buffer get a buffer beside them.
# The tree stage left the reset synchronizer's two registers on a leaf whose
# BUFx24 stands 160 um away, among seven input stage registers 53 um from it,
# and sign-off read 207.6 ps of clock slew at them (run top-final-1). Where a
# clock net's loads, ordered by distance from its driver, leave a step of at
# least $gap um and the group beyond starts $reach um or more away, and that
# group is registers only, it moves behind a $master_name standing among
# them, so that the long wire ends on one buffer pin and the registers see a
# short one. Returns the nets that changed.
proc fix_clock_far_loads {gap reach master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1074 "no master $master_name"
    }
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set far [eco_far_loads $net $driver $gap $reach]
        if {[llength $far] == 0} continue
        set registers 1
        foreach load $far {
            set iterm [lindex $load 0]
            if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
                set registers 0
            }
        }
        if {!$registers} continue
        set count [llength $far]
        set cx [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double($count))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double($count))}]
        set name [eco_new_name "[$driver getName]_far"]
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block "${name}_net"]
        if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
            utl::error FLW 1075 "cannot create $name and its net"
        }
        $buffer_net setSigType CLOCK
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend changed [$net getName] "${name}_net"
        utl::info FLW 1076 "[$net getName] ([$driver getName]): $count register clock pins from\
            [format %.1f [lindex $far 0 1]] um on moved behind $name ($master_name)"
    }
    global_connect
    return $changed
}
