set failures 0
proc pass {name figure} {
    puts "PASS $name $figure"
}
proc fail {name figure reason} {
    global failures
    puts "FAIL $name $figure $reason"
    incr failures
}
proc finish {} {
    global failures
    if {$failures > 0} {
        puts "$failures level checks failed"
        exit 1
    }
    puts "level targets met"
    exit 0
}

proc microns {block units} {
    expr {double($units) / [$block getDbUnitsPerMicron]}
}

# databases: the top in the session, the lane in a database of its own
set lane_path $::env(LEVELS_LANE_DB)
set top_path $::env(LEVELS_TOP_DB)
set items {utilization aspect_ratio lane_outline lane_channels pin_order top_pin_edges lane_pin_edges
    top_routing_layers lane_routing_layers top_slvt_share lane_slvt_share}
set missing {}
foreach path [list $lane_path $top_path] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    foreach item $items {
        fail $item - "[join $missing {, }] missing"
    }
    finish
}
read_db $top_path
set top [ord::get_db_block]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_path
set lane [[$lane_db getChip] getBlock]
set lane_master [$lane getName]

# cells that count: placed standard cells, taps, fillers and decaps excluded
proc counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst isPlaced] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}
proc area {block master} {
    expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}
}

# Utilization over all levels. Placement and repair only add cells to what
# synthesis gave, so the starting utilization is a floor here.
set lanes {}
set top_cells 0.0
set top_srams 0.0
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master} {
        lappend lanes $inst
    } elseif {[$master isBlock]} {
        set top_srams [expr {$top_srams + [area $top $master]}]
    } elseif {[counted $inst]} {
        set top_cells [expr {$top_cells + [area $top $master]}]
    }
}
set lane_cells 0.0
set lane_srams 0.0
foreach inst [$lane getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set lane_srams [expr {$lane_srams + [area $lane $master]}]
    } elseif {[counted $inst]} {
        set lane_cells [expr {$lane_cells + [area $lane $master]}]
    }
}
set die [$top getDieArea]
set die_area [expr {[microns $top [$die dx]] * [microns $top [$die dy]]}]
set content [expr {$top_cells + $top_srams + [llength $lanes] * ($lane_cells + $lane_srams)}]
set utilization [expr {100.0 * $content / $die_area}]
set figure [format "%.1f%% (%.0f um2 in %.0f um2: top cells %.0f, top SRAMs %.0f, %d lanes of %.0f cells and %.0f SRAMs)" \
    $utilization $content $die_area $top_cells $top_srams [llength $lanes] $lane_cells $lane_srams]
if {$utilization < $::env(LEVELS_UTILIZATION)} {
    fail utilization $figure "is below the starting utilization of $::env(LEVELS_UTILIZATION)%"
} else {
    pass utilization $figure
}

# outline and lane channels
set ratio [expr {double([$die dx]) / [$die dy]}]
lassign $::env(LEVELS_ASPECT_RATIO) low high
set figure [format "%.3f (%.3f x %.3f um)" $ratio [microns $top [$die dx]] [microns $top [$die dy]]]
if {$ratio < $low || $ratio > $high} {
    fail aspect_ratio $figure "is outside $low to $high"
} else {
    pass aspect_ratio $figure
}

set lane_die [$lane getDieArea]
set figure [format "%.3f x %.3f um" [microns $lane [$lane_die dx]] [microns $lane [$lane_die dy]]]
set misfits {}
foreach inst $lanes {
    set box [$inst getBBox]
    if {[$box getDX] != [$lane_die dx] || [$box getDY] != [$lane_die dy]} {
        lappend misfits [format "%s is %.3f x %.3f um" [$inst getName] [microns $top [$box getDX]] [microns $top [$box getDY]]]
    }
}
if {[llength $lanes] == 0} {
    fail lane_outline $figure "the top holds no $lane_master"
} elseif {[llength $misfits] > 0} {
    fail lane_outline $figure "differs from the top's view: [join $misfits {, }]"
} else {
    pass lane_outline $figure
}

set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set channels {}
set wide {}
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    set channel [microns $top [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format %.3f $channel]
    if {$channel < 0 || $channel > $::env(LEVELS_CHANNEL_LIMIT)} {
        lappend wide [format "%s to %s %.3f um" [$west getName] [$east getName] $channel]
    }
}
set figure "[expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}] um (all: [join $channels {, }])"
if {[llength $lanes] < 2} {
    fail lane_channels - "the top holds [llength $lanes] lanes"
} elseif {[llength $wide] > 0} {
    fail lane_channels $figure "outside 0 to $::env(LEVELS_CHANNEL_LIMIT) um: [join $wide {, }]"
} else {
    pass lane_channels $figure
}

# pins: the edge of each, and the south edge in the router's order
proc edge {block bterm} {
    if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        return unplaced
    }
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}
proc misplaced {block bterms side} {
    set found {}
    foreach bterm $bterms {
        set actual [edge $block $bterm]
        if {$actual ne $side} {
            lappend found "[$bterm getName] $actual"
        }
    }
    return $found
}
proc examples {found} {
    set shown [join [lrange $found 0 4] {, }]
    expr {[llength $found] > 5 ? "$shown and [expr {[llength $found] - 5}] more" : $shown}
}

set order {}
set file [open $::env(LEVELS_PIN_ORDER)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend order $line
    }
}
close $file

set south {}
set west {}
set unknown {}
foreach name $order {
    set bterm [$top findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend unknown $name
    } else {
        lappend south $bterm
    }
}
foreach bterm [$top getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(s_axis|m_axis)_} $name] && $name ni $order} {
        lappend unknown "$name (not in the order)"
    }
    if {[regexp {^(clk|rst_n|reg_.*|scan_.*)$} $name]} {
        lappend west $bterm
    }
}
set found [concat [misplaced $top $south south] [misplaced $top $west west]]
set figure "[llength $south] south, [llength $west] west"
if {[llength $unknown] > 0} {
    fail top_pin_edges $figure "the order and the ports differ: [examples $unknown]"
} elseif {[llength $found] > 0} {
    fail top_pin_edges $figure "[llength $found] pins off their edge: [examples $found]"
} else {
    pass top_pin_edges $figure
}

set breaks {}
foreach previous [lrange $south 0 end-1] next [lrange $south 1 end] {
    if {[[$next getBBox] xMin] <= [[$previous getBBox] xMin]} {
        lappend breaks "[$next getName] not east of [$previous getName]"
    }
}
set figure "[llength $south] pins of $::env(LEVELS_PIN_ORDER)"
if {[llength $breaks] > 0} {
    fail pin_order $figure "[llength $breaks] breaks in the order: [examples $breaks]"
} else {
    pass pin_order $figure
}

set signals {}
foreach bterm [$lane getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals $bterm
    }
}
set found [misplaced $lane $signals south]
if {[llength $found] > 0} {
    fail lane_pin_edges "[llength $signals] pins" "[llength $found] pins off the south edge: [examples $found]"
} else {
    pass lane_pin_edges "[llength $signals] pins"
}

# routing layers of signal and clock wires and of pins
proc highest_layer {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set highest NULL
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layers [list [$decoder getLayer]]
        if {$step == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
            lappend layers [[$decoder getVia] getTopLayer]
        }
        foreach layer $layers {
            if {$highest eq "NULL" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
                set highest $layer
            }
        }
    }
    return $highest
}
proc check_layers {name block limit} {
    set top_level [[[$block getTech] findLayer $limit] getRoutingLevel]
    set routed 0
    set unrouted 0
    set above {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr unrouted
            }
            continue
        }
        incr routed
        set highest [highest_layer [$net getWire]]
        if {$highest ne "NULL" && [$highest getRoutingLevel] > $top_level} {
            lappend above "[$net getName] on [$highest getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set figure "$routed of [expr {$routed + $unrouted}] nets routed"
    if {[llength $above] > 0} {
        fail $name $figure "[llength $above] above $limit: [examples $above]"
    } elseif {$routed == 0} {
        fail $name $figure "the level is not routed, so no layer is checked"
    } elseif {$unrouted > 0} {
        fail $name $figure "routing is incomplete, so the layers are checked only in part"
    } else {
        pass $name "$figure, none above $limit"
    }
}
check_layers top_routing_layers $top $::env(LEVELS_TOP_LAYER)
check_layers lane_routing_layers $lane $::env(LEVELS_LANE_LAYER)

# SLVT share of the counted cells of each level
proc check_slvt {name block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        if {[counted $inst]} {
            incr cells
            if {[string match *_SL* [[$inst getMaster] getName]]} {
                incr slvt
            }
        }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
    set figure [format "%.1f%% (%d of %d cells, taps and fillers excluded)" $share $slvt $cells]
    if {$cells == 0} {
        fail $name $figure "no placed cells"
    } elseif {$share > $::env(LEVELS_SLVT_SHARE)} {
        fail $name $figure "is above $::env(LEVELS_SLVT_SHARE)%"
    } else {
        pass $name $figure
    }
}
check_slvt top_slvt_share $top
check_slvt lane_slvt_share $lane

finish
