source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/odb.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set srams [instances_of $::sram_master]
if {[llength $srams] != 8} {
    utl::error FLW 910 "expected eight $::sram_master instances, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]

# SRAM corners sit on rows and on M4 tracks, counted from the die origin, so
# that their pins meet the tracks
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set m4_pitch [microns [lindex [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0] 2]]
set grid_y [expr {$row_height * $m4_pitch / [::tcl::mathfunc::min $row_height $m4_pitch]}]
while {abs($grid_y / $row_height - round($grid_y / $row_height)) > 1e-6 ||
       abs($grid_y / $m4_pitch - round($grid_y / $m4_pitch)) > 1e-6} {
    set grid_y [expr {$grid_y + $row_height}]
}

set die [$block getDieArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set edge [microns [$die yMin]]
set top [microns [$core yMax]]

# columns: both pairs' low halves face the west channel and both high halves
# the east one, so that the four SRAM words behind each bit of the read word
# come out into one channel and no word crosses the middle columns
set middle [expr {$left + floor(($right - $left - 2 * $sram_width) / 2 / $site_width) * $site_width}]
dict set column 0 lo [list $left MY]
dict set column 1 lo [list $middle R0]
dict set column 0 hi [list [expr {$middle + $sram_width}] MY]
dict set column 1 hi [list [expr {$right - $sram_width}] R0]

# tiers: delete pairs flush with the north edge and working pairs right below
# them, which leaves the rest of the height to the strip along the pins
set north [expr {$edge + floor(($top - $sram_height - $edge) / $grid_y) * $grid_y}]
set south [expr {$north - ceil($sram_height / $grid_y) * $grid_y}]

# The read pins lie in the lowest 37 um of an SRAM. Turned upside down, the
# working tier's read pins meet the delete tier's at the boundary, and its
# write and address pins face the loader. A turned SRAM keeps its pins on M4
# tracks when it stands a whole number of rows off the grid, so it is lowered
# by the smallest such offset.
if {$::work_tier_turned} {
    set pin_box [lindex [[[[lindex $srams 0] getMaster] findMTerm {rd_out[0]}] getMPins] 0]
    set pin_shape [lindex [$pin_box getGeometry] 0]
    set pin_centre [microns [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2.0}]]
    set wanted [expr {fmod(2 * $pin_centre - $sram_height + 100 * $m4_pitch, $m4_pitch)}]
    set offset ""
    for {set rows 0} {$rows * $row_height < $grid_y} {incr rows} {
        set residue [expr {fmod($rows * $row_height - $wanted + 100 * $m4_pitch, $m4_pitch)}]
        if {$residue < 1e-6 || $m4_pitch - $residue < 1e-6} {
            set offset [expr {$rows * $row_height}]
            break
        }
    }
    if {$offset eq ""} {
        utl::error FLW 914 "no whole number of rows puts a turned SRAM's pins on M4 tracks"
    }
    set south [expr {$north - ceil(($sram_height + $offset) / $grid_y) * $grid_y + $offset}]
    foreach key [dict keys $column] {
        foreach half {lo hi} {
            lassign [dict get $column $key $half] x orientation
            dict set turned $key $half [list $x [dict get {MY R180 R0 MX} $orientation]]
        }
    }
}
if {$south - $edge < $::sram_edge_clearance} {
    utl::error FLW 911 "the working tier stands [format %.2f [expr {$south - $edge}]] um above the south edge, under $::sram_edge_clearance um"
}
dict set tier del $north
dict set tier work $south

foreach inst $srams {
    lassign [sram_role $inst] pair content half
    lassign [dict get $column $pair $half] x orientation
    if {$::work_tier_turned && $content eq "work"} {
        lassign [dict get $turned $pair $half] x orientation
    }
    set y [dict get $tier $content]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    utl::info FLW 912 "[$inst getName] at ([format %.3f $x], [format %.3f $y]) $orientation"
}

# The buffer's SRAMs stand in two columns right below the working tier, flush
# with the west and east core edges: the low halves of both banks in the west
# column with their pins facing east, the high halves in the east column
# facing west, like the pins of the beat's halves along the south edge. Bank 1
# stands on bank 0, and the strip below holds the pins, the front and the
# loader.
set buffers [instances_of $::buffer_sram_master]
if {[llength $buffers] != 4} {
    utl::error FLW 916 "expected four $::buffer_sram_master instances, found [llength $buffers]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set bank_y [list]
set y $south
foreach bank {1 0} {
    set y [expr {$edge + floor(($y - $buffer_height - $edge) / $m4_pitch + 1e-6) * $m4_pitch}]
    set bank_y [linsert $bank_y 0 $y]
}
set buffer_south [lindex $bank_y 0]
if {$buffer_south - $edge < $::sram_edge_clearance} {
    utl::error FLW 917 "the buffer's SRAMs stand [format %.2f [expr {$buffer_south - $edge}]] um above the south edge, under $::sram_edge_clearance um"
}
foreach inst $buffers {
    lassign [buffer_sram_role $inst] bank half
    if {$half eq "lo"} {
        set x $left
        set orientation MY
    } else {
        set x [expr {$right - $buffer_width}]
        set orientation R0
    }
    set y [lindex $bank_y $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    utl::info FLW 918 "[$inst getName] at ([format %.3f $x], [format %.3f $y]) $orientation"
}
lappend srams {*}$buffers

set channel [expr {$middle - $left - $sram_width}]
utl::info FLW 913 "channels [format %.3f $channel] um, SRAMs [format %.2f [expr {$south - $edge}]] um above the south edge"

# every SRAM's pins on M4 tracks
set track_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
foreach inst $srams {
    set pin [[$inst findITerm {rd_out[0]}] getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step != 0} {
        utl::error FLW 915 "[$inst getName] has its pins off the M4 tracks"
    }
}
