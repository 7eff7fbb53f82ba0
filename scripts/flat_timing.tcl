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
set lane_master $::env(FLAT_LANE_MASTER)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) \
    $::env(FLAT_SDC) {*}$::env(FLAT_LIBERTY)]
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

# both netlists linked flat, the top's parasitics and the lane's on every copy
foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
}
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

# The port budgets count from the mean arrival of the registers, here of
# both levels. The parasitics are read again after the SDC, because a load
# that the SDC sets after them is timed wrongly until then.
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics
set_cmd_units -time ps

# the lanes' registers must be timed, not left as boxes
set lane_registers 0
foreach register [all_registers -cells] {
    if {[string match "[lindex $lanes 0]/*" [get_full_name $register]]} {
        incr lane_registers
    }
}
puts "$mode at $corner: [llength $lanes] copies of $lane_master, $lane_registers registers in [lindex $lanes 0]"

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
