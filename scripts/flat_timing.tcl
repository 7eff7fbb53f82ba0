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
    global failures mode corner
    if {$failures > 0} {
        puts "$mode at $corner, $failures flat timing checks failed"
        exit 1
    }
    puts "$mode at $corner, flat timing targets met"
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set step $::env(FLAT_STEP)
set lane_master $::env(FLAT_LANE_MASTER)
set constraints $::env(FLAT_TOP_CONSTRAINTS)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) {*}$::env(FLAT_LIBERTY)]
if {$step eq "top"} {
    lappend inputs $::env(FLAT_SDC) $::env(FLAT_LANE_VIEW)
} else {
    lappend inputs $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF) $constraints
}
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    fail flat_setup - "in $mode at $corner: [join $missing {, }] missing"
    fail flat_hold - "in $mode at $corner: [join $missing {, }] missing"
    finish
}
foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
}

# The top's constraints as the top level resolves them: its netlist with the
# lanes as their views, its parasitics, then its SDC, as sign-off reads them.
# Each port then counts from the top's own reference register, which the
# flat session would otherwise pick among the lanes' registers too (28 ps
# later at FF on run top-fix-2). The flat step reads the result.
if {$step eq "top"} {
    read_liberty $::env(FLAT_LANE_VIEW)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design $::env(FLAT_TOP)
    read_spef $::env(FLAT_TOP_SPEF)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(FLAT_SDC)
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $name ,] clock pin
        puts "$mode at $corner: ports on $clock count from $pin"
    }
    write_sdc -no_timestamp $constraints
    puts "$mode at $corner, the top's constraints written to $constraints"
    exit 0
}

# both netlists linked flat, the top's parasitics and the lane's on every copy
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_master" *] {
    lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] == 0} {
    fail flat_setup - "in $mode at $corner: the top holds no $lane_master"
    fail flat_hold - "in $mode at $corner: the top holds no $lane_master"
    finish
}
proc read_parasitics {} {
    global lanes
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
}

# Only the top's constraints are read. The lane's input and output delays,
# driving cell and load stand for the top's side of each lane port, whose
# real path from a top register to a lane register is timed here instead.
# That holds for the lane's rst_n too, a synchronous input from the top's
# lane_rst_n register. The top's rst_n and reg_rst_n keep the top's bound to
# their synchronizers, with no hold check, as at the top level.
read_sdc $constraints

# The lane's own constraints give its SRAMs, which have only a typical view,
# 10% of derate. The top's constraints name only the top's SRAM.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Parasitics are read once, after the SDC: a load set after them is timed
# wrongly, and a second reading of the lanes' parasitics with no timing in
# between made lane paths up to 477 ps slower.
read_parasitics
set_cmd_units -time ps

# The lanes take scan_en and scan_mode from the top's ports, so the mode's
# case values set there must reach them, as the lane's own constraints set
# them on its ports.
foreach port {scan_en scan_mode} {
    set values {}
    foreach lane $lanes {
        foreach pin [get_pins -of_objects [get_nets $lane/$port]] {
            lappend values [sta::pin_sim_logic_value $pin]
        }
    }
    if {[llength $values] == 0} {
        puts "$mode at $corner: $port has no load in the lanes"
    } else {
        puts "$mode at $corner: $port reads [join [lsort -unique $values] { and }] at the lanes' [llength $values] loads"
    }
}

# the lanes' registers must be timed, not left as boxes
set lane_registers 0
foreach register [all_registers -cells] {
    if {[string match "[lindex $lanes 0]/*" [get_full_name $register]]} {
        incr lane_registers
    }
}
puts "$mode at $corner: [llength $lanes] copies of $lane_master, $lane_registers registers in [lindex $lanes 0]"

# the resets' bounds, as the top times them
foreach port {rst_n reg_rst_n} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path ne ""} {
        puts [format "%s at %s: %s to %s, slack %.1f ps" $mode $corner $port \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}

foreach {name side} {flat_setup max flat_hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    # the worst path of every group, worst first: the first group's path alone
    # need not be the worst one
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set figure [format "%.1f ps in %s at %s" $slack $mode $corner]
    if {$path ne ""} {
        append figure " ([get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]])"
    }
    if {$lane_registers == 0} {
        fail $name $figure "no lane register is timed"
    } elseif {$path eq ""} {
        fail $name - "in $mode at $corner: no path is constrained"
    } elseif {$slack < 0} {
        set count [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
        fail $name $figure "$count endpoints at or below zero"
    } else {
        pass $name $figure
    }
}
finish
