source [file dirname [info script]]/load_checked.tcl
source $::env(FLOW_SETUP)
source [file dirname $::env(FLOW_SETUP)]/../lib/odb.tcl
if {[env_var_exists_and_non_empty CHECK_EDIT]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# utilization, over the core and over the area outside the SRAMs
set std_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($std_area + $macro_area) / $core_area}]
set density [expr {$std_area / ($core_area - $macro_area)}]
lassign $::target_utilization low high
puts [format "utilization %.3f, density outside the SRAMs %.3f" $utilization $density]
if {$utilization > $::target_lane_utilization} {
    fail [format "utilization %.3f is above %.2f" $utilization $::target_lane_utilization]
}
if {$density < $low || $density > $high} {
    fail [format "density outside the SRAMs %.3f is outside %.2f to %.2f" $density $low $high]
}

# SRAMs: pair 0 and pair 1 halves of one kind face each other across a
# channel, working tier south
set srams [instances_of $::sram_master]
foreach inst $srams {
    lassign [sram_role $inst] pair content half
    dict set role $half $content $pair $inst
    set want [expr {$pair == 0 ? {MY R180} : {R0 MX}}]
    if {[$inst getOrient] ni $want} {
        fail "[$inst getName] is [$inst getOrient], its pins face away from its channel ([join $want { or }] wanted)"
    }
}
dict for {half contents} $role {
    dict for {content pairs} $contents {
        set west [[dict get $pairs 0] getBBox]
        set east [[dict get $pairs 1] getBBox]
        set channel [microns [expr {[$east xMin] - [$west xMax]}]]
        if {[$west yMin] != [$east yMin] || $channel < $::sram_edge_clearance} {
            fail "the $half $content halves of both pairs do not face each other across a channel of $::sram_edge_clearance um"
        }
    }
    set work [[dict get $contents work 0] getBBox]
    set delete [[dict get $contents del 0] getBBox]
    if {[$work yMax] > [$delete yMin]} {
        fail "the $half working tier is not south of its delete tier"
    }
}

# buffer SRAMs: the low halves in the west column facing east, the high
# halves in the east column facing west, bank 1 on bank 0, both below the
# working tier
set buffers [instances_of $::buffer_sram_master]
if {[llength $buffers] != 4} {
    fail "[llength $buffers] $::buffer_sram_master instances, not four"
}
foreach inst $buffers {
    lassign [buffer_sram_role $inst] bank half
    dict set bank_of $half $bank $inst
    set want [expr {$half eq "lo" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
        fail "[$inst getName] is [$inst getOrient], its pins face away from the middle ($want wanted)"
    }
    foreach pair {0 1} {
        if {[dict exists $role $half work $pair] && [[$inst getBBox] yMax] > [[[dict get $role $half work $pair] getBBox] yMin]} {
            fail "[$inst getName] is not below the working tier"
        }
    }
}
dict for {half banks} $bank_of {
    if {[dict size $banks] == 2 && [[[dict get $banks 1] getBBox] yMin] < [[[dict get $banks 0] getBBox] yMax]} {
        fail "the $half bank 1 SRAM does not stand on bank 0"
    }
}
lappend srams {*}$buffers

# each SRAM side stands flush, inside its keep-out, or at the clearance from
# the core edge and from other SRAMs, so that no short row is left beside it
proc gap_ok {gap} {
    expr {$gap < 0 || $gap <= $::sram_keep_out || $gap >= $::sram_edge_clearance}
}
foreach inst $srams {
    set box [$inst getBBox]
    foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {![gap_ok [microns $gap]]} {
            fail "[$inst getName] stands [format %.2f [microns $gap]] um from the $side core edge"
        }
    }
    foreach other $srams {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {[$other_box xMin] >= [$box xMax] && ![gap_ok [microns [expr {[$other_box xMin] - [$box xMax]}]]]} {
            fail "[$inst getName] and [$other getName] leave a channel under $::sram_edge_clearance um"
        }
    }
}

# keep-outs: no row, and once placement is legal no standard cell, inside
# the keep-out around an SRAM
set keep_out [dbu $::sram_keep_out]
proc in_keep_out {box sram_box keep_out} {
    expr {[$box xMin] < [$sram_box xMax] + $keep_out && [$box xMax] > [$sram_box xMin] - $keep_out &&
          [$box yMin] < [$sram_box yMax] + $keep_out && [$box yMax] > [$sram_box yMin] - $keep_out}
}
foreach sram $srams {
    set reaching 0
    foreach row [$block getRows] {
        if {[in_keep_out [$row getBBox] [$sram getBBox] $keep_out]} {
            incr reaching
        }
    }
    if {$reaching > 0} {
        fail "$reaching rows reach into the keep-out of [$sram getName]"
    }
}
set row_origins {}
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_origins [lindex [$inst getOrigin] 1]]} {
        set legal 0
        break
    }
}
if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        foreach sram $srams {
            if {[in_keep_out [$inst getBBox] [$sram getBBox] $keep_out]} {
                incr intruders
                fail "[$inst getName] stands inside the keep-out of [$sram getName]"
            }
        }
    }
} else {
    puts "cells are not legalized yet, so only the rows are held to the keep-outs"
}

# pins: signals on the south edge on their layer, clear of the supply straps;
# supplies on the top routing layer
set pin_tech_layer [$tech findLayer $::pin_layer]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $pin_tech_layer} {
                lappend straps $box
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                if {$layer ne $::target_routing_layer} {
                    fail "[$bterm getName] has a pin on $layer, not $::target_routing_layer"
                }
                continue
            }
            if {$layer ne $::pin_layer || [$box yMin] != [$die yMin]} {
                fail "[$bterm getName] is not on the south edge on $::pin_layer"
            }
            foreach strap $straps {
                if {[$box xMin] < [$strap xMax] && [$strap xMin] < [$box xMax] &&
                    [$box yMin] < [$strap yMax] && [$strap yMin] < [$box yMax]} {
                    fail "[$bterm getName] overlaps a supply strap"
                }
            }
        }
    }
}

# routing layers in the flow settings
set config [open $::env(CHECK_CONFIG)]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer] || $max_layer ne $::target_routing_layer} {
    fail "the flow routes up to [expr {[info exists max_layer] ? $max_layer : {an unset layer}}], not $::target_routing_layer"
}
set top_level [[$tech findLayer $::target_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach box [[$net getWire] getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
            fail "[$net getName] is routed above $::target_routing_layer"
            break
        }
    }
}

# scan chains: the nets that a chain takes from a pin, through buffers only
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[chain_loads $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return none
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set excluded 0
        foreach pattern $::scan_excluded {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded && ![string match SDFH* $master]} {
            fail "[$inst getName] is a $master, not a scan flop"
        }
        if {[string match SDFH* $master]} {
            lappend scan_flops [$inst getName]
        }
    }
}
set on_chain {}
set stitched 1
foreach chain $::scan_chains {
    lassign $chain scan_in scan_out clock
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set end ""
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            if {$length == 0} {
                set stitched 0
            } else {
                fail "$scan_in chain forks or stops after $length flops"
            }
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set end $load
            break
        }
        set inst $load
        if {[dict exists $on_chain [$inst getName]]} {
            fail "[$inst getName] is on two chains, or twice on one"
            break
        }
        dict set on_chain [$inst getName] $scan_in
        if {[clock_source $inst] ne $clock} {
            fail "[$inst getName] on the $scan_in chain is clocked from [clock_source $inst], not $clock"
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {!$stitched} {
        break
    }
    puts "$scan_in to $end: $length flops"
    if {$end ne $scan_out} {
        fail "$scan_in chain ends at $end, not $scan_out"
    }
    if {$length > $::scan_chain_limit} {
        fail "$scan_in chain holds $length flops, above $::scan_chain_limit"
    }
}
if {$stitched && [dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
}
if {!$stitched} {
    puts "chains are not stitched yet"
}

# clock gates take their test enable from the scan enable
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [source_through_buffers [[$inst findITerm SE] getNet]] driver net
        if {$driver ne "NULL" || $net eq "NULL" || [[$block findBTerm $::scan_enable_port] getNet] ne $net} {
            fail "[$inst getName] SE is not on $::scan_enable_port"
        }
    }
}

if {$failures > 0} {
    puts "$failures floorplan and scan checks failed"
    exit 1
}
puts "floorplan and scan targets met"
