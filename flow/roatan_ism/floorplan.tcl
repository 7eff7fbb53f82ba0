source [file dirname $::env(FLOW_SETUP)]/../lib/odb.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# snap to the placement site (0.054 x 0.27 um)
proc on_site {value step} {
    return [expr {round($value / $step) * $step}]
}

# lanes in a row along the north edge, lane 0 at the west, flush with the
# west, north and east edges, with equal channels between them
set lanes [instances_of $::lane_master]
if {[llength $lanes] != 4} {
    utl::error FLW 901 "expected four $::lane_master instances, found [llength $lanes]"
}
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set channel [expr {($die_width - 4 * $lane_width) / 3}]
if {$channel > $::lane_channel_limit || $channel < 2.0} {
    utl::error FLW 902 "channel between lanes is [format %.2f $channel] um, outside 2 to $::lane_channel_limit um"
}
set lane_y [expr {floor(($die_height - $lane_height) / 0.27 + 1e-6) * 0.27}]
foreach lane $lanes index {0 1 2 3} {
    set x [on_site [expr {$index * ($lane_width + $channel)}] 0.054]
    if {$index == 3} {
        # place_macro puts a block on the track grid of its vertical pin layer
        # by rounding to the nearest track, which put lane 3 36 nm beyond the
        # east edge: round down to that grid here instead
        set pitch [microns [[[ord::get_db_tech] findLayer M5] getPitchX]]
        set x [expr {floor(($die_width - $lane_width) / $pitch + 1e-6) * $pitch}]
    }
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0
}
set strip_height $lane_y
utl::info FLW 904 "lane channels [format %.2f $channel] um, south strip [format %.2f $strip_height] um"

# Output buffers stand upright, flush with the south edge of the rows, since
# on their side the router finds no access point on their M4 pins. At the west
# end they face a shared channel, as the lane's SRAMs do; at the strip's ends
# each faces inward.
set buffers [instances_of $::buffer_master]
if {[llength $buffers] != 2} {
    utl::error FLW 905 "expected two $::buffer_master instances, found [llength $buffers]"
}
set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
set site $::env(ROATAN_ISM_OUTBUF_SITE)
if {$site eq "west"} {
    set second [on_site [expr {$buffer_width + $::buffer_channel}] 0.054]
    set placements [list [list 0.0 MY] [list $second R0]]
} elseif {$site eq "ends"} {
    set placements [list [list 0.0 MY] [list [expr {$die_width - $buffer_width}] R0]]
} else {
    utl::error FLW 906 "ROATAN_ISM_OUTBUF_SITE must be west or ends, not $site"
}
foreach buffer $buffers placement $placements {
    lassign $placement x orientation
    place_macro -macro_name [$buffer getName] -location [list $x [microns [$core yMin]]] -orientation $orientation
    set box [$buffer getBBox]
    set edge [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]
    set facing 0
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" &&
            ([[$iterm getBBox] xMax] == $edge || [[$iterm getBBox] xMin] == $edge)} {
            incr facing
        }
    }
    if {$facing == 0} {
        utl::error FLW 907 "[$buffer getName]: no signal pin on the edge that faces the logic"
    }
    utl::info FLW 908 "[$buffer getName] at ([format %.3f $x], [microns [$core yMin]]) $orientation, $facing pins facing [expr {$orientation eq "MY" ? "east" : "west"}]"
}

# standard cell rows only in the south strip. Rows between the lanes would be
# shorter than 14 um and get no taps, and the lanes cover the rest.
set row_limit [dbu [expr {$strip_height - $::buffer_keep_out}]]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $row_limit} {
        odb::dbRow_destroy $row
        incr removed
    }
}
utl::info FLW 909 "$removed rows above the south strip removed"
