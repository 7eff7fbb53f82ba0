# The west edge's pins: clock and reset, the register port and scan, in that
# order from the north. They stay below the lowest macro that stands flush with
# the edge, in the strip's rows, since an SRAM's M4 supply pins reach the die
# edge (run top-fix-1: 28 shorts where the pins stood in front of the west
# output buffer). Each pin stands in the middle of a row, clear of the via
# stacks that join the rails to the first M5 straps at the edge (run
# top-final-1: 13 shorts to VSS on pins that stood on a rail's line). Used by
# pins.tcl at the floorplan and by fix_ports.tcl on the routed top.

proc west_pin_names {block} {
    set west {clk rst_n reg_clk reg_rst_n reg_req reg_we reg_ack}
    foreach bus {reg_addr reg_wdata reg_rdata} {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${bus}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
                lappend bits $bit
            }
        }
        foreach bit [lsort -integer $bits] {
            lappend west "$bus\[$bit\]"
        }
    }
    lappend west scan_en scan_mode
    for {set chain 0} {$chain < 42} {incr chain} {
        lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    foreach name $west {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 914 "west edge pin $name is no port of [$block getName]"
        }
    }
    return $west
}

# {name y} for each west pin, y in microns, evenly spread from the south edge
# up to the lowest macro flush with the west edge, less a margin at each end
proc west_pin_plan {block margin} {
    set die [$block getDieArea]
    set reach [dbu 1.0]
    set ceiling [microns [$die yMax]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] > [$die xMin] + $reach} continue
        set ceiling [expr {min($ceiling, [microns [$box yMin]])}]
    }
    set bottom [expr {[microns [$die yMin]] + $margin}]
    set top [expr {$ceiling - $margin}]
    set names [west_pin_names $block]
    if {$top - $bottom < 3 * 0.048 * ([llength $names] - 1)} {
        utl::error FLW 917 "the west edge below its macros, [format %.3f $bottom] to [format %.3f $top] um, is too short for [llength $names] pins"
    }
    set pitch [expr {($top - $bottom) / ([llength $names] - 1)}]
    if {$pitch < 0.3} {
        utl::error FLW 918 "west edge pins [format %.3f $pitch] um apart cannot each have a row of their own"
    }
    set row [lindex [$block getRows] 0]
    set row_y [lindex [$row getOrigin] 1]
    set row_height [[$row getSite] getHeight]
    set plan {}
    foreach name $names index [lsearch -all $names *] {
        set y [dbu [expr {$top - $index * $pitch}]]
        set middle [expr {$row_y + (floor(double($y - $row_y) / $row_height) + 0.5) * $row_height}]
        lappend plan [list $name [microns $middle]]
    }
    utl::info FLW 915 "[llength $names] pins on the west edge from [format %.3f $bottom] to [format %.3f $top] um, [format %.3f $pitch] um apart"
    return $plan
}
