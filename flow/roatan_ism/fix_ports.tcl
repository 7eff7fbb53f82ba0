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
