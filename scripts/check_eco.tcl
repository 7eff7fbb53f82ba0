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
        puts "$failures ECO checks failed"
        exit 1
    }
    puts "ECO targets met"
    exit 0
}

proc microns {block units} {
    expr {double($units) / [$block getDbUnitsPerMicron]}
}

# databases: the frozen one in the session, the ECO's in a database of its own
set level $::env(ECO_CHECK_LEVEL)
set frozen_path $::env(ECO_CHECK_FROZEN)
set eco_path $::env(ECO_CHECK_DB)
set items [lmap item {changed_cells largest_move macros pins outline clock_tree slvt_share power_grid rows halos} {
    string cat $level _ $item
}]
set missing {}
foreach path [list $frozen_path $eco_path] {
    if {![file readable $path]} {
        lappend missing "$path missing"
    }
}
if {[llength $missing] == 0 && [catch {
    read_db $frozen_path
    set frozen [ord::get_db_block]
    set eco_db [odb::dbDatabase_create]
    odb::read_db $eco_db $eco_path
    set eco [[$eco_db getChip] getBlock]
    if {$frozen eq "NULL" || $eco eq "NULL"} {
        error "no block"
    }
} message]} {
    lappend missing "unreadable ($message)"
}
if {[llength $missing] > 0} {
    foreach item $items {
        fail $item - [join $missing {, }]
    }
    finish
}

# cells that count: placed standard cells, taps and fillers excluded
proc counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst isPlaced] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

# A master's function is its name without drive and threshold flavour
# (NAND2xp5_ASAP7_75t_R is NAND2), and buffers and delay cells share one.
proc cell_function {master} {
    if {![regexp {^(.*?)x[0-9p]+[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> function]} {
        return $master
    }
    if {[regexp {^(BUF|HB[0-9])$} $function]} {
        return buffer
    }
    return $function
}
proc without_flavour {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} cell
    return $cell
}

proc cells_of {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[counted $inst]} {
            dict set cells [$inst getName] $inst
        }
    }
    return $cells
}
set frozen_cells [cells_of $frozen]
set eco_cells [cells_of $eco]

# changed cells by kind, as a share of the frozen design's cells
set kinds {added 0 removed 0 resized 0 swapped 0 retyped 0}
set added_by_function {}
set retyped_names {}
dict for {name inst} $eco_cells {
    set master [[$inst getMaster] getName]
    if {![dict exists $frozen_cells $name]} {
        dict incr kinds added
        dict incr added_by_function [cell_function $master]
        continue
    }
    set old [[[dict get $frozen_cells $name] getMaster] getName]
    if {$old eq $master} {
        continue
    }
    if {[without_flavour $old] eq [without_flavour $master]} {
        dict incr kinds swapped
    } elseif {[cell_function $old] eq [cell_function $master]} {
        dict incr kinds resized
    } else {
        dict incr kinds retyped
        lappend retyped_names "$name ($old to $master)"
    }
}
dict for {name inst} $frozen_cells {
    if {![dict exists $eco_cells $name]} {
        dict incr kinds removed
    }
}
set changed [tcl::mathop::+ {*}[dict values $kinds]]
set share [expr {100.0 * $changed / max(1, [dict size $frozen_cells])}]
puts "FIGURE ${level}_cells_by_kind [join [lmap {kind count} $kinds { string cat "$kind $count" }] {, }]"
puts "FIGURE ${level}_added_by_function [join [lmap {function count} [lsort -stride 2 -integer -index 1 -decreasing $added_by_function] { string cat "$function $count" }] {, }]"
set figure [format "%.2f%% (%d of %d cells)" $share $changed [dict size $frozen_cells]]
if {$share > $::env(ECO_CHECK_SHARE)} {
    fail ${level}_changed_cells $figure "is above $::env(ECO_CHECK_SHARE)%"
} elseif {[dict get $kinds retyped] > 0} {
    fail ${level}_changed_cells $figure "holds [dict get $kinds retyped] cells of another function, first [lindex $retyped_names 0]"
} else {
    pass ${level}_changed_cells $figure
}

# largest move of a cell present in both, macros and taps included, fillers not
set eco_insts {}
foreach inst [$eco getInsts] {
    dict set eco_insts [$inst getName] $inst
}
set largest 0
set largest_name -
set over 0
foreach inst [$frozen getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![dict exists $eco_insts [$inst getName]]} continue
    set other [dict get $eco_insts [$inst getName]]
    lassign [$inst getLocation] x0 y0
    lassign [$other getLocation] x1 y1
    set move [microns $eco [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$move > $::env(ECO_CHECK_MOVE)} {
        incr over
    }
    if {$move > $largest} {
        set largest $move
        set largest_name [$inst getName]
    }
}
set figure [format "%.3f um (%s)" $largest $largest_name]
if {$over > 0} {
    fail ${level}_largest_move $figure "is above $::env(ECO_CHECK_MOVE) um, $over cells over"
} else {
    pass ${level}_largest_move $figure
}

# macros, in place and orientation
set macros 0
set moved {}
foreach inst [$frozen getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {![dict exists $eco_insts [$inst getName]]} {
        lappend moved [$inst getName]
        continue
    }
    set other [dict get $eco_insts [$inst getName]]
    if {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved] > 0} {
    fail ${level}_macros "[llength $moved] of $macros" "moved or turned, first [lindex $moved 0]"
} else {
    pass ${level}_macros "$macros in place"
}

# pins, shape by shape
proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}
set frozen_pins [pin_shapes $frozen]
set eco_pins [pin_shapes $eco]
set differ {}
dict for {name boxes} $frozen_pins {
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne $boxes} {
        lappend differ $name
    }
}
dict for {name boxes} $eco_pins {
    if {![dict exists $frozen_pins $name]} {
        lappend differ $name
    }
}
if {[llength $differ] > 0} {
    fail ${level}_pins "[llength $differ] of [dict size $frozen_pins]" "added, removed or moved, first [lindex $differ 0]"
} else {
    pass ${level}_pins "[dict size $frozen_pins] unchanged"
}

# die and core
proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set die [rect [$frozen getDieArea]]
set core [rect [$frozen getCoreArea]]
set figure [format "die %.3f x %.3f um" [microns $frozen [expr {[lindex $die 2] - [lindex $die 0]}]] \
    [microns $frozen [expr {[lindex $die 3] - [lindex $die 1]}]]]
if {[rect [$eco getDieArea]] ne $die || [rect [$eco getCoreArea]] ne $core} {
    fail ${level}_outline $figure "changed: die [rect [$eco getDieArea]], core [rect [$eco getCoreArea]] in the ECO database"
} else {
    pass ${level}_outline "$figure, die and core unchanged"
}

# clock tree: every cell that drives a clock net keeps its master and place,
# and every clock net its pins
proc clock_tree {block} {
    set cells {}
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            }
        }
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}
lassign [clock_tree $frozen] frozen_tree_cells frozen_tree_nets
lassign [clock_tree $eco] eco_tree_cells eco_tree_nets
set differ {}
foreach {name value} $frozen_tree_cells {
    if {![dict exists $eco_tree_cells $name]} {
        lappend differ "$name removed"
    } elseif {[dict get $eco_tree_cells $name] ne $value} {
        lappend differ "$name from $value to [dict get $eco_tree_cells $name]"
    }
}
foreach name [dict keys $eco_tree_cells] {
    if {![dict exists $frozen_tree_cells $name]} {
        lappend differ "$name added"
    }
}
foreach {name pins} $frozen_tree_nets {
    if {![dict exists $eco_tree_nets $name] || [dict get $eco_tree_nets $name] ne $pins} {
        lappend differ "net $name reconnected"
    }
}
set figure "[dict size $frozen_tree_cells] cells on [dict size $frozen_tree_nets] nets"
if {[llength $differ] > 0} {
    fail ${level}_clock_tree $figure "changed in [llength $differ] places, first [lindex $differ 0]"
} else {
    pass ${level}_clock_tree "$figure unchanged"
}

# SLVT share of the ECO database's counted cells
set slvt 0
dict for {name inst} $eco_cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max(1, [dict size $eco_cells])}]
set figure [format "%.1f%% (%d of %d cells)" $share $slvt [dict size $eco_cells]]
if {$share > $::env(ECO_CHECK_SLVT)} {
    fail ${level}_slvt_share $figure "is above $::env(ECO_CHECK_SLVT)%"
} else {
    pass ${level}_slvt_share $figure
}

# Items are counted, since two equal shapes may lie on one another. An
# item's last four values are a box in database units.
proc changes {block frozen_items eco_items} {
    set differ {}
    foreach {from to verb} [list $frozen_items $eco_items removed $eco_items $frozen_items added] {
        dict for {item count} $from {
            if {![dict exists $to $item] || [dict get $to $item] < $count} {
                set box [lmap value [lrange $item end-3 end] { format %.3f [microns $block $value] }]
                lappend differ "[join [lrange $item 0 end-4]] ([join $box { }] um) $verb"
            }
        }
    }
    return $differ
}

# power grid: every special wire and via of the power and ground nets
proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set shape [list [$net getName] via [$via getName] \
                        [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]]
                } else {
                    set shape [list [$net getName] wire [[$box getTechLayer] getName]]
                }
                lappend shape [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                dict incr shapes $shape
            }
        }
    }
    return $shapes
}
set frozen_grid [grid_shapes $frozen]
set eco_grid [grid_shapes $eco]
set tally {}
dict for {shape count} $frozen_grid {
    lassign $shape net kind
    if {![dict exists $tally $net]} {
        dict set tally $net {wire 0 via 0}
    }
    dict set tally $net $kind [expr {[dict get $tally $net $kind] + $count}]
}
set figure [join [lmap {net counts} $tally {
    format "%s %d wires and %d vias" $net [dict get $counts wire] [dict get $counts via]
}] {, }]
set differ [changes $frozen $frozen_grid $eco_grid]
if {[dict size $frozen_grid] == 0} {
    fail ${level}_power_grid - "the frozen database holds no special wire of a power or ground net"
} elseif {[llength $differ] > 0} {
    fail ${level}_power_grid $figure "changed in [llength $differ] places, first [lindex $differ 0]"
} else {
    pass ${level}_power_grid "$figure unchanged"
}

# rows, by site, orientation, direction, site count, pitch and box
proc rows_of {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict incr rows [list row of [[$row getSite] getName] [$row getOrient] [$row getDirection] \
            [$row getSiteCount] sites at [format %.3f [microns $block [$row getSpacing]]] um \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $rows
}
set frozen_rows [rows_of $frozen]
set eco_rows [rows_of $eco]
set count [tcl::mathop::+ 0 {*}[dict values $frozen_rows]]
set differ [changes $frozen $frozen_rows $eco_rows]
if {$count == 0} {
    fail ${level}_rows - "the frozen database holds no row"
} elseif {[llength $differ] > 0} {
    fail ${level}_rows "$count rows" "changed in [llength $differ] places, first [lindex $differ 0]"
} else {
    pass ${level}_rows "$count unchanged"
}

# Halos and placement blockages. A halo's box holds its margins around the
# instance, not a place on the die.
proc halos_of {block} {
    set halos {}
    foreach inst [$block getInsts] {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            dict incr halos [list halo of [$inst getName] [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set owner [$blockage getInstance]
        set box [$blockage getBBox]
        dict incr halos [list [expr {[$blockage isSoft] ? "soft" : "hard"}] blockage \
            of [expr {$owner eq "NULL" ? "the block" : [$owner getName]}] at density [$blockage getMaxDensity] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $halos
}
set frozen_halos [halos_of $frozen]
set eco_halos [halos_of $eco]
set tally {halo 0 blockage 0}
dict for {item count} $frozen_halos {
    dict incr tally [expr {[lindex $item 0] eq "halo" ? "halo" : "blockage"}] $count
}
set figure "[dict get $tally halo] halos and [dict get $tally blockage] placement blockages"
set differ [changes $frozen $frozen_halos $eco_halos]
if {[llength $differ] > 0} {
    fail ${level}_halos $figure "changed in [llength $differ] places, first [lindex $differ 0]"
} else {
    pass ${level}_halos "$figure unchanged"
}

finish
