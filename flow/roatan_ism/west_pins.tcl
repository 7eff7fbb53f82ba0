# The west edge's pins: clock and reset, the register port and scan, in that
# order from the north. They go in the longest stretch of the edge that no
# macro flush with it covers, since a lane's obstruction and an SRAM's M4
# supply pins reach the die edge there (run top-fix-1: 28 shorts where the pins
# stood in front of the west output buffer).
# Used by pins.tcl at the floorplan and by fix.tcl on the routed top.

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
    for {set chain 0} {$chain < 29} {incr chain} {
        lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    foreach name $west {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 914 "west edge pin $name is no port of [$block getName]"
        }
    }
    return $west
}

# {name y} for each west pin, y in microns, evenly spread over the longest free
# stretch less a margin at each end
proc west_pin_plan {block margin} {
    set die [$block getDieArea]
    set reach [dbu 1.0]
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] > [$die xMin] + $reach} continue
        lappend covered [list [microns [$box yMin]] [microns [$box yMax]]]
    }
    set free_low [microns [$die yMin]]
    set best_low 0
    set best_high 0
    foreach span [concat [lsort -real -index 0 $covered] [list [list [microns [$die yMax]] [microns [$die yMax]]]]] {
        lassign $span low high
        if {$low - $free_low > $best_high - $best_low} {
            set best_low $free_low
            set best_high $low
        }
        set free_low [expr {max($free_low, $high)}]
    }
    set bottom [expr {$best_low + $margin}]
    set top [expr {$best_high - $margin}]
    set names [west_pin_names $block]
    if {$top - $bottom < 3 * 0.048 * ([llength $names] - 1)} {
        utl::error FLW 917 "the west edge's longest free stretch, [format %.3f $bottom] to [format %.3f $top] um, is too short for [llength $names] pins"
    }
    set pitch [expr {($top - $bottom) / ([llength $names] - 1)}]
    set plan {}
    foreach name $names index [lsearch -all $names *] {
        lappend plan [list $name [expr {$top - $index * $pitch}]]
    }
    utl::info FLW 915 "[llength $names] pins on the west edge from [format %.3f $bottom] to [format %.3f $top] um, [format %.3f $pitch] um apart"
    return $plan
}
