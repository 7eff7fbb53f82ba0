source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/odb.tcl

set block [ord::get_db_block]

# Each SRAM is clocked through a buffer of its own beside its clock pin, which
# takes the input of the nearest leaf buffer of the register tree, so that the
# SRAM latches with the registers around it. A tap higher up the tree lies up to
# 150 um away, and the long branch then costs thousands of hold buffers.
set sram_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set leaves [$inst getName] $inst
            break
        }
    }
}
utl::info FLW 953 "[dict size $leaves] leaf buffers in the register tree"

foreach {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set tap [$block findNet $net_name]
    set best_distance inf
    dict for {leaf_name leaf} $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set tap [[$leaf findITerm A] getNet]
        }
    }

    # the buffer stands just outside the SRAM's keep-out, level with its clock pin
    set macro_box [$inst getBBox]
    set y $pin_y
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - [dbu [expr {$::sram_keep_out + 1.0}]]}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu [expr {$::sram_keep_out + 1.0}]]}]
    }
    set buffer [odb::dbInst_create $block $sram_clock_buffer "clkbuf_sram_$name"]
    $buffer setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [dbu 1.0])}]
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block "clknet_sram_$name"]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $local
    [$inst findITerm clk] connect $local
    utl::info FLW 951 "$name clocked from [$tap getName] through [$buffer getName], [format %.1f [microns $best_distance]] um from its tap"
}
global_connect
detailed_placement

# port budgets against the built tree, then setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(ISM_LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay min -through [get_pins -of_objects [get_cells *u_mem] -filter "direction == input"] \
    -format full_clock_expanded

set before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 952 "timing repair after the tree added [expr {[llength [$block getInsts]] - $before}] cells"
global_connect
report_tns
report_wns
report_worst_slack -min
