# Before global placement: the sequencer's registers that a single lane's
# status outputs reach are held in a block under that lane's status pins
# while the placer runs, so that the logic between the pins and the registers
# is placed there too. Left to the placer, the forty limit registers of all
# four lanes sat together in the middle of the strip (x 257 to 340 um) and
# each outer lane's status crossed about 200 um of the strip and a buffer
# tree inside the cycle's top share (run top-grt-5: lane 3 to next_limit,
# -148.6 ps at the global route). What these registers drive in the middle
# of the strip starts from a register and has the whole cycle.
# The hold is released after global placement (place_release.tcl).
source [file dirname [info script]]/../lib/odb.tcl

proc anchor_rows {block y_top count} {
    # the rows whose top lies below y_top, highest first
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_top} {
            lappend rows [list $row [$box yMin]]
        }
    }
    return [lrange [lsort -integer -decreasing -index 1 $rows] 0 $count-1]
}

set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ism_lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort $lanes]

# registers reached from each lane's status outputs through logic alone
proc registers_reached {lane_inst} {
    set found {}
    set seen [dict create]
    set nets {}
    foreach iterm [$lane_inst getITerms] {
        if {[string match stat_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] == 0} {
        utl::error FLW 1020 "no status outputs on [$lane_inst getName]"
    }
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set master [[$inst getMaster] getName]
                if {[string match *DF* $master]} {
                    lappend found [$inst getName]
                } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match ICG* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set owner [dict create]
foreach lane $lanes {
    foreach name [registers_reached [$block findInst $lane]] {
        dict lappend owner $name $lane
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set held 0
foreach lane $lanes {
    set names [lsort [dict keys [dict filter $owner script {name lanes_of} {
        expr {[lsort -unique $lanes_of] eq [list $lane]}
    }]]]
    if {[llength $names] == 0} {
        continue
    }
    set lane_inst [$block findInst $lane]
    set xs {}
    foreach iterm [$lane_inst getITerms] {
        if {[string match stat_* [[$iterm getMTerm] getName]]} {
            lappend xs [[$iterm getBBox] xCenter]
        }
    }
    set centre [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    # rows from 2.5 um under the lane, clear of the macro's row halo
    set rows [anchor_rows $block [expr {[[$lane_inst getBBox] yMin] - [dbu 2.5]}] 8]
    set width 0
    foreach name $names {
        set width [expr {max($width, [[[$block findInst $name] getMaster] getWidth])}]
    }
    set pitch [expr {(($width + [dbu 1.0]) / $site_width + 1) * $site_width}]
    set columns [expr {([llength $names] + [llength $rows] - 1) / [llength $rows]}]
    set x0 [expr {$centre - $columns * $pitch / 2}]
    set x0 [expr {$x0 - $x0 % $site_width}]
    set index 0
    foreach name $names {
        set inst [$block findInst $name]
        lassign [lindex $rows [expr {$index % [llength $rows]}]] row y
        set x [expr {[[$row getBBox] xMin] + ($x0 + ($index / [llength $rows]) * $pitch - [[$row getBBox] xMin]) / $site_width * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
        incr held
    }
    utl::info FLW 1021 "$lane: [llength $names] registers held under its status pins at x [format %.1f [expr {$centre / 1000.0}]] um"
}
if {$held == 0} {
    utl::error FLW 1022 "no register is reached from a single lane's status outputs"
}
