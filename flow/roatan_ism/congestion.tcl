source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROATAN_ISM_DATABASE)
source $::env(FLOW_SETUP)
source [file dirname $::env(FLOW_SETUP)]/../lib/odb.tcl
source $::env(FASTROUTE_TCL)

set congestion_file [file rootname $::env(ROATAN_ISM_REPORT)].markers.rpt
file delete $congestion_file
global_route -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $congestion_file

set block [ord::get_db_block]
set report [open $::env(ROATAN_ISM_REPORT) w]

# output buffer outlines, and a band of 15 um around them for their faces
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::buffer_master} {
        set box [$inst getBBox]
        lappend buffers [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
}
proc where {x y buffers} {
    foreach buffer $buffers {
        lassign $buffer name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return over
        }
    }
    foreach buffer $buffers {
        lassign $buffer name x0 y0 x1 y1
        if {$x >= $x0 - 15 && $x <= $x1 + 15 && $y >= $y0 && $y <= $y1 + 15} {
            return face
        }
    }
    return elsewhere
}

# overflow of the congested gcells, by place and direction
foreach place {over face elsewhere} {
    foreach direction {Horizontal Vertical} {
        set gcells($place,$direction) 0
        set overflow($place,$direction) 0
    }
}
# the router writes the markers only when some overflow is left
if {[file exists $congestion_file]} {
    set file [open $congestion_file]
} else {
    set file [open /dev/null]
}
set direction ""
set amount 0
while {[gets $file line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        continue
    }
    if {[regexp {overflow:(\d+)} $line -> amount]} {
        continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set place [where [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $buffers]
        incr gcells($place,$direction)
        incr overflow($place,$direction) $amount
    }
}
close $file

puts $report "output buffers at $::env(ROATAN_ISM_OUTBUF_SITE): [join [lmap buffer $buffers {format {%s (%.1f, %.1f)-(%.1f, %.1f)} {*}$buffer}] {, }]"
puts $report [format "%-34s %10s %10s %10s %10s" "" "H gcells" "H overflow" "V gcells" "V overflow"]
foreach place {over face elsewhere} label {"over the output buffers" "within 15 um of their faces" "elsewhere"} {
    puts $report [format "%-34s %10d %10d %10d %10d" $label $gcells($place,Horizontal) \
        $overflow($place,Horizontal) $gcells($place,Vertical) $overflow($place,Vertical)]
}
close $report
