source [file dirname $::env(FLOW_SETUP)]/../lib/odb.tcl
source [file dirname $::env(FLOW_SETUP)]/../../scripts/sram_clock.tcl
source [file dirname $::env(FLOW_SETUP)]/../../scripts/clock_leaves.tcl

set block [ord::get_db_block]

# The port branch hangs from the clock pin, beside the root of the top's own
# tree. The tree builder took its buffer for a register and put it on a leaf
# net, so that the port registers came about 300 ps after the others.
set clock_net [[$block findBTerm clk] getNet]
set core_loads [lmap iterm [$clock_net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
set port_input [[[[$block findNet clk_ports] getFirstOutput] getInst] findITerm A]
set leaf [$port_input getNet]
$port_input disconnect
$port_input connect $clock_net
while {[llength [lmap iterm [$leaf getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]] == 0} {
    set driver [[$leaf getFirstOutput] getInst]
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    set leaf $upper
}

# The port branch's clock gates move one level up, from their leaf net to
# the leaf buffer's input. On a leaf with plain port registers a gate's own
# registers came one gate and its tree later than theirs, and padding, which
# evens out the mean of each branch, left the encoder's entry_full,
# entry_valid and read_pointer 127 ps before the port registers' mean (run
# top-clock-13). A gate and its tree take about the delay of a leaf buffer
# and its net.
set lifted 0
foreach branch [tree_branches [$block findNet clk_ports]] {
    if {![string match ICG* [[[$branch getInst] getMaster] getName]]} {
        continue
    }
    set driver [[$branch getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || $upper eq $clock_net} {
        continue
    }
    $branch disconnect
    $branch connect $upper
    incr lifted
}
utl::info FLW 991 "$lifted clock gates of the port branch moved one level up"

# registers far from their leaf buffer
set near [concat [near_leaves clk 25.0 clk_ports BUFx24_ASAP7_75t_L 25.0] \
    [near_leaves reg_clk 25.0 {} BUFx24_ASAP7_75t_L 25.0]]

# Lanes: a branch of their own from the clock pin, split in two and in two
# again so that every lane pin is as many buffers from the pin, with a
# repeater every 50 um. With one every 25 um the lanes' pins came 830 ps
# after the clock pin at SS (run top-clock-9), and the top's tree had to be
# delayed by as much again less its own insertion.
set lane_sinks {}
dict for {name net} $::lane_clock_nets {
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    lappend lane_sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc lane_branch {name master span net sinks} {
    lassign [centre $sinks] x y
    set net [trunk_buffer $name $master $x $y $net $span]
    if {[llength $sinks] == 1} {
        [lindex $sinks 0 0] connect $net
        return
    }
    set sorted [lsort -integer -index 1 $sinks]
    set half [expr {[llength $sorted] / 2}]
    lane_branch ${name}_0 $master $span $net [lrange $sorted 0 $half-1]
    lane_branch ${name}_1 $master $span $net [lrange $sorted $half end]
}
set pin_box [[$block findBTerm clk] getBBox]
set lane_root [trunk_buffer clk_lanes BUFx24_ASAP7_75t_L [$pin_box xMax] [$pin_box yMin] $clock_net]
lane_branch clk_lane BUFx24_ASAP7_75t_L 50.0 $lane_root $lane_sinks
set lane_input [[[$lane_root getFirstOutput] getInst] findITerm A]
detailed_placement

# the lane's insertion delay at each corner, from its views
set ::lane_insertion {}
foreach corner {slow fast} files {SLOW_LIB_FILES FAST_LIB_FILES} {
    set file [open [lsearch -inline -glob $::env($files) *${::lane_master}_*.lib]]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        utl::error FLW 959 "the $corner view of $::lane_master is not in ps"
    }
    set values {}
    foreach side {min max} {
        regexp [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}] $text -> value
        lappend values $value
    }
    dict set ::lane_insertion $corner [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# each lane's registers (its pin and its insertion) against the mean of the
# top's registers, in ps
proc lane_offsets {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    set offsets {}
    dict for {lane net} $::lane_clock_nets {
        set vertex [lindex [[get_pins $lane/clk] vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
        dict set offsets $lane [expr {($arrival - [dict get $means $corner]) * 1e12 + [dict get $::lane_insertion $corner]}]
    }
    return $offsets
}
proc report_lanes {label} {
    foreach corner {slow fast} {
        set offsets [lane_offsets $corner]
        utl::info FLW 977 "lanes $label, $corner: [join [lmap {lane offset} $offsets {format {%s %+.1f ps} $lane $offset}] {, }] against the top's registers"
    }
}

# The port branch's clock gates and its leaf buffers are padded to the latest
# of them within 10 ps at the slow corner, on a global route of the tree. The
# tree builder balances gated subtrees against plain ones only coarsely, and
# left the port registers behind the entry gates 110 ps after those clocked
# straight. Padded on the placement estimate, the port registers spread
# 14.9 ps about their mean at SS there and 63.1 ps once routed (run
# top-clock-4), because the entry gates' branches along the strip and the
# repeated leaves at the west end change by different amounts.
source [file dirname $::env(FLOW_SETUP)]/../../scripts/port_registers.tcl
source /opt/signoff/sdc.tcl
proc report_port_spread {label} {
    lassign [::clock_arrival::measure clk] name pins means
    set ports {}
    foreach cell [signal_port_cells] {
        dict set ports [get_full_name $cell] 1
    }
    set times {}
    dict for {pin corners} $pins {
        if {[dict exists $ports [get_full_name [$pin instance]]]} {
            dict for {corner time} $corners {
                dict lappend times $corner [list [expr {$time * 1e12}] [get_full_name [$pin instance]]]
            }
        }
    }
    dict for {corner entries} $times {
        set values [lmap entry $entries {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set sorted [lsort -real -index 0 $entries]
        set spread [expr {max([lindex $sorted end 0] - $mean, $mean - [lindex $sorted 0 0])}]
        utl::info FLW 981 [format "port registers %s, %s: %d, mean %.1f ps, spread %.1f ps, earliest %s %+.1f, latest %s %+.1f" \
            $label $corner [llength $values] $mean $spread [lindex $sorted 0 1] [expr {[lindex $sorted 0 0] - $mean}] \
            [lindex $sorted end 1] [expr {[lindex $sorted end 0] - $mean}]]
    }
}

set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_port_spread "on the global route before padding"
report_lanes "on the global route before balancing"
global_route -start_incremental
set branches [tree_branches [$block findNet clk_ports]]
set padded [pad_branches $branches BUFx4f_ASAP7_75t_L 10.0 30.0 4 global]
utl::info FLW 973 "[llength $branches] port branches, $padded delay buffers"

# The top's own tree: registers clocked straight from a leaf buffer come
# one clock gate and its subtree before the registers behind the gates, which
# hold most of the tree's registers, and the balance below evens out means
# only. On top-grt-2's global route the sequencer's plain registers stood
# about 260 ps before the port registers and the lanes, and the paths from
# the lanes' status outputs into them led setup at -249.6 ps; on its
# placement estimate the plain registers of the top's tree averaged 890 ps
# against 1,040 ps behind the gates. The plain registers of each leaf go
# behind a chain of delay buffers, laid along the row from their leaf buffer,
# up to the mean of the gated registers, a fixed target: padding every branch
# to the latest one (top-grt-3) padded branches nested in others and chased a
# target that rose by about 60 ps a round. Clock gates on a leaf stay in
# front of its chain, so that their enables keep the time they had.
proc core_leaves {roots} {
    set leaves {}
    set gated {}
    set pending {}
    foreach root $roots {
        set master [[$root getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend pending [[[$root getInst] findITerm Y] getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match ICG* [$master getName]]} {
                set gated [concat $gated [branch_sinks $iterm]]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend leaves [$net getName] $iterm
            }
        }
    }
    list $leaves [lmap iterm $gated {if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm}]
}
proc pad_core_leaves {roots master tolerance stage rounds step} {
    lassign [core_leaves $roots] leaves gated
    set target [mean_arrival $gated]
    set added 0
    set padded {}
    for {set round 0} {$round <= $rounds} {incr round} {
        reroute_changed
        set means {}
        dict for {net iterms} $leaves {
            dict set means $net [mean_arrival $iterms]
        }
        set gains {}
        dict for {net stages} $padded {
            lappend gains [expr {([dict get $means $net] - [dict get $previous $net]) / $stages}]
        }
        if {[llength $gains] > 0} {
            set stage [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
        }
        set values [dict values $means]
        utl::info FLW 993 [format "plain leaves of the top's tree from %.1f to %.1f ps against %.1f ps behind the gates (%d leaves, %d gated registers), %.1f ps a stage" \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target [dict size $leaves] [llength $gated] $stage]
        if {$round == $rounds} {
            break
        }
        set previous $means
        set padded {}
        dict for {net mean} $means {
            set stages [expr {int(($target - $mean) / $stage)}]
            if {$target - $mean <= $tolerance || $stages == 0} {
                continue
            }
            set iterms [dict get $leaves $net]
            set driver [[[lindex $iterms 0] getNet] getFirstOutput]
            lassign [[$driver getInst] getLocation] x y
            delay_ahead $iterms $master $stages $x $y $step
            dict set padded $net $stages
            incr added $stages
        }
        if {[dict size $padded] == 0} {
            break
        }
    }
    return $added
}
set padded [pad_core_leaves $core_loads BUFx4f_ASAP7_75t_L 10.0 30.0 3 3.0]
utl::info FLW 994 "$padded delay buffers in front of plain registers of the top's tree"

# The three branches of the clock pin (the top's tree, the port branch and
# the lanes, each lane with its own insertion) are balanced in the same way,
# each by one chain of delay buffers at its root. The top's tree and the port
# branch first share one chain, as long as the one of the two that needs the
# less, so that the timer credits the paths between them the common part of
# its 5% derates. Without it, the tree stage found 5,895 endpoints failing
# hold, led by the stream inputs into the port registers, and its repair
# covered 1,170 of them in 25 minutes (run top-clock-14). A chain is laid
# along the row, 3 um a stage, because 18 buffers stacked at one point left
# the global route congested there (GRT-0116, run top-clock-9).
set lanes [mean_arrival [branch_sinks $lane_input] [dict create $::lane_master [dict get $::lane_insertion slow]]]
set need [expr {$lanes - max([mean_arrival [branch_sinks [lindex $core_loads 0]]], [mean_arrival [branch_sinks $port_input]])}]
set shared [expr {max(0, int($need / 20.0))}]
delay_ahead [concat $core_loads [list $port_input]] BUFx4f_ASAP7_75t_L $shared [$pin_box xMax] [$pin_box yMin] 3.0
utl::info FLW 992 "$shared delay buffers shared by the top's tree and the port branch"
set roots [concat $core_loads [list $port_input $lane_input]]
set delayed [pad_branches $roots BUFx4f_ASAP7_75t_L 10.0 30.0 4 global \
    [dict create $::lane_master [dict get $::lane_insertion slow]] 3.0]
utl::info FLW 978 "[llength $roots] branches of the clock pin, $delayed delay buffers"
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_port_spread "on the global route after padding"
report_lanes "on the global route after balancing"

# The output SRAMs stand 88 and 176 um above the strip, and the branches of
# the SRAMs and of far registers start as many levels up the tree as they
# have repeaters. A level of the top's tree takes about 100 ps at SS and a
# repeater about 40, so the SRAMs were clocked 450 to 700 ps before the
# registers that write them (runs top-clock-11 and -12), and a far register
# of the output buffer control about 190 ps at FF before the registers around
# it (run top-clock-13). Each such branch is padded to the registers of the leaf
# that it stands in for.
foreach pair [concat [sram_clock_tap $::buffer_keep_out] $near] {
    lassign $pair input leaf
    set padded [pad_branches [list $input [$leaf findITerm A]] BUFx4f_ASAP7_75t_L 10.0 30.0 4]
    utl::info FLW 990 "[[$input getInst] getName] padded with $padded delay buffers to the registers of [$leaf getName]"
}
# A chain output whose buffers share their first stages with the last flop's
# other loads (repair buffers of in_data[69] on top-grt-7) gets its own branch
# from the flop, so that the reorder below moves the output alone.
foreach chain $::scan_chains {
    set net [[$block findBTerm [lindex $chain 1]] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set upstream [$input getNet]
        set upstream_driver [$upstream getFirstOutput]
        if {[llength [$upstream getITerms]] > 2 && $upstream_driver ne "NULL" && [is_buffer [$upstream_driver getInst]]} {
            set root $upstream
            while {[set root_driver [$root getFirstOutput]] ne "NULL" && [is_buffer [$root_driver getInst]]} {
                set root [[[$root_driver getInst] findITerm A] getNet]
            }
            $input disconnect
            $input connect $root
            utl::info FLW 965 "[lindex $chain 1] branches from [$root getName] on its own"
            break
        }
        set net $upstream
    }
}
scan_order_by_leaf $::scan_chains
global_connect
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(ROATAN_ISM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

set before [llength [$block getInsts]]
repair_timing_helper -setup

# No hold repair here. The paths between branches carry the derates of
# about 1.1 ns of unshared insertion on both sides, so most hold misses have
# no setup slack to spend: in run top-s16-1 the repair went 1,570 iterations
# with 5 delay cells and its worst still at -131.7 ps, and its iteration cap
# did not stop it. Hold is repaired on the extracted route in the fix stage.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 952 "timing repair after the tree added [expr {[llength [$block getInsts]] - $before}] cells"
global_connect
report_tns
report_wns
report_worst_slack -min
