read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set fault $::env(FAULT)

# the first register that a net reaches, through buffers
proc find_register_on {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [find_register_on [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

switch $fault {
    lane_channel {
        # the second lane moved 10 um east, which leaves a 20 um channel west of it
        set lane [$block findInst u_lane1]
        lassign [$lane getLocation] x y
        $lane setPlacementStatus PLACED
        $lane setLocation [expr {$x + 10000}] $y
        $lane setPlacementStatus FIRM
    }
    aspect_ratio {
        # the top cut to 670 x 300 um
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 300000}]]
    }
    north_pin {
        # a stream pin moved to the north edge
        place_pin -pin_name {s_axis_tdata[5]} -layer M5 -location [list 300.0 [expr {[$die yMax] / 1000.0 - 0.2}]] \
            -pin_size {0.024 0.4} -force_to_die_boundary
    }
    pin_swap {
        # two neighbours in the router's order swapped along the south edge
        set first [[$block findBTerm {m_axis_tdata[3]}] getBBox]
        set second [[$block findBTerm {m_axis_tdata[4]}] getBBox]
        set y [expr {[$first yMin] / 1000.0 + 0.2}]
        place_pin -pin_name {m_axis_tdata[3]} -layer M5 -location [list [expr {([$second xMin] + 12) / 1000.0}] $y] \
            -pin_size {0.024 0.4} -force_to_die_boundary
        place_pin -pin_name {m_axis_tdata[4]} -layer M5 -location [list [expr {([$first xMin] + 12) / 1000.0}] $y] \
            -pin_size {0.024 0.4} -force_to_die_boundary
    }
    lane_pin {
        # a lane input moved to the north edge
        set name [[lindex [$block getBTerms] 10] getName]
        place_pin -pin_name $name -layer M5 -location [list 64.012 [expr {[$die yMax] / 1000.0 - 0.2}]] \
            -pin_size {0.024 0.4} -force_to_die_boundary
        puts "moved $name"
    }
    slvt {
        # cells turned to SLVT until 40% of them are
        set cells {}
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                continue
            }
            if {[string match *_SL [$master getName]]} {
                incr slvt
            } else {
                lappend cells $inst
            }
        }
        set wanted [expr {int(0.4 * ([llength $cells] + $slvt)) - $slvt}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $wanted} {
                break
            }
            regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin
            set master [[ord::get_db] findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
        puts "$swapped cells turned to SLVT"
    }
    high_wire {
        # one signal net given a segment on the layer above the level's top layer
        set layer [[$block getTech] findLayer $::env(FAULT_LAYER)]
        foreach net [$block getNets] {
            if {![$net isSpecial] && [llength [$net getITerms]] > 1} {
                break
            }
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint 10000 10000
        $encoder addPoint 20000 10000
        $encoder end
        puts "[$net getName] wired on $::env(FAULT_LAYER)"
    }
    early_clock {
        # a port register clocked straight from the clock port, ahead of the tree
        set clock_net [[$block findBTerm clk] getNet]
        set register NULL
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [string match in_* [$bterm getName]]} {
                set register [find_register_on [$bterm getNet]]
                if {$register ne "NULL"} {
                    break
                }
            }
        }
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $clock_net
        puts "[$register getName] clocked from the clk port"
    }
    eco_move {
        # the first logic cell moved 6 um east
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
                break
            }
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
        puts "[$inst getName] moved 6 um east"
    }
    eco_clock {
        # the first clock tree buffer given another drive
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne "NULL"} {
                break
            }
        }
        set master [[$driver getMaster] getName]
        regsub {^BUFx[0-9]+f?_} $master {BUFx24_} twin
        if {$twin eq $master} {
            regsub {^BUFx[0-9]+f?_} $master {BUFx2_} twin
        }
        $driver swapMaster [[ord::get_db] findMaster $twin]
        puts "[$driver getName] swapped from $master to $twin"
    }
    eco_via {
        # the first via of the ground net's grid removed
        foreach box [[lindex [[$block findNet VSS] getSWires] 0] getWires] {
            if {[$box isVia]} {
                break
            }
        }
        puts "VSS via at [$box getViaXY] removed"
        odb::dbSBox_destroy $box
    }
    eco_row {
        # the first row moved one site east
        set row [lindex [$block getRows] 0]
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set settings [list [$row getName] $site [expr {$x + [$site getWidth]}] $y [$row getOrient] [$row getDirection] \
            [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
        odb::dbRow_create $block {*}$settings
        puts "row [lindex $settings 0] moved one site east"
    }
    eco_halo {
        # the first macro given a halo 1 um wider on every side
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                break
            }
        }
        set halo [$inst getHalo]
        set margins {0 0 0 0}
        if {$halo ne "NULL"} {
            set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
            odb::dbBox_destroy $halo
        }
        odb::dbBox_create $inst {*}[lmap margin $margins { expr {$margin + [$block getDbUnitsPerMicron]} }]
        puts "[$inst getName] given a halo 1 um wider"
    }
    default {
        error "unknown fault $fault"
    }
}
write_db $::env(FAULT_OUTPUT)
