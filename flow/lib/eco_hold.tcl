# Hold at the loads: delay cells in front of each endpoint that misses hold.
#
# On the routed top (run top-final-1) 2,102 endpoints missed hold at SS and
# 2,789 at FF, by up to 213.5 ps, while all but seven of them had more setup
# slack at SS than the delay that would mend their hold. The resizer's hold
# repair stalled on them (run top-s16-1: 1,570 iterations for five delay
# cells), since it buffers at the driver, whose other loads lie on paths
# with no setup slack. A cell in front of the endpoint's own pin delays only
# the paths into that pin, so that pin's own setup slack is the whole bound.
#
# Each round puts at most one delay cell in front of each endpoint whose
# hold slack is under $margin, sized by the miss and bounded by the pin's
# setup slack less $setup_margin, and times again; an endpoint that cannot
# take even the smallest cell is left and counted. Margins are in the
# design's time unit (ps).

# delay cells with their delay into about 1.4 fF from the kit's FF and SS
# tables (RVT, 10 ps input slew), smallest first
set ::eco_hold_masters {
    HB1xp67_ASAP7_75t_R 15 30
    HB2xp67_ASAP7_75t_R 22 45
    HB3xp67_ASAP7_75t_R 30 60
    HB4xp67_ASAP7_75t_R 40 80
}

# the delay cell for a hold miss of $miss with $room of setup slack to give,
# or "" where none fits
proc eco_hold_master {miss room} {
    set chosen ""
    foreach {name fast slow} $::eco_hold_masters {
        if {$slow > $room} break
        set chosen $name
        if {$fast >= $miss} break
    }
    return $chosen
}

# the endpoint's net takes a delay cell: signal nets inside the block with a
# driver, not clock or supply nets, and no ports (their wires stay as they
# are: a delay cell beside a pin could not be connected, DRT-0206)
proc eco_hold_net_ok {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    return [expr {[eco_driver $net] ne "NULL"}]
}

proc eco_hold_insert {iterm master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1080 "no master $master_name"
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set name [eco_new_name "hold_[$inst getId]_[[$iterm getMTerm] getName]"]
    set cell [odb::dbInst_create $block $master $name]
    set cell_net [odb::dbNet_create $block "${name}_net"]
    if {$cell eq "NULL" || $cell_net eq "NULL"} {
        utl::error FLW 1081 "cannot create $name and its net"
    }
    $iterm disconnect
    $iterm connect $cell_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    # at the pin, not at the cell's origin: a lane's origin lies up to
    # 214 um from its input pins, and delay cells put there drove those pins
    # over long wires (run top-grt-1: 711 ps of slew, setup -232 to -343 ps)
    set box [$iterm getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    return $cell
}

proc eco_hold_at_loads {margin setup_margin rounds {count 100000}} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # The path ends are read out before any other query, which would
        # time the design again and leave them dangling (a crash in
        # get_property), and every endpoint is judged before any cell goes
        # in, since each change of the netlist times the design again.
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 \
                -slack_max $margin] {
            lappend ends [get_property $path endpoint] [get_property $path slack]
        }
        set chosen {}
        set left 0
        set ports 0
        set worst ""
        foreach {pin slack} $ends {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {[get_property $pin is_port]} {
                incr ports
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || ![eco_hold_net_ok [$iterm getNet]]} {
                incr left
                continue
            }
            set room [expr {[get_property $pin slack_max] - $setup_margin}]
            set master_name [eco_hold_master [expr {$margin - $slack}] $room]
            if {$master_name eq ""} {
                incr left
                continue
            }
            lappend chosen $iterm $master_name
        }
        foreach {iterm master_name} $chosen {
            eco_hold_insert $iterm $master_name
        }
        set inserted [expr {[llength $chosen] / 2}]
        incr total $inserted
        utl::info FLW 1082 "hold at the loads, round $round: worst [format %.1f [expr {$worst eq "" ? 0 : $worst}]],\
            $inserted delay cells, $left endpoints without room or a net to take one, $ports ports"
        if {$inserted == 0} break
    }
    global_connect
    utl::info FLW 1083 "hold at the loads: $total delay cells in all"
    return $total
}

# Setup given back. The cells are sized from tables at 10 ps of input slew
# and bounded by the setup slack of the estimate before they go in; behind a
# slow driver a cell takes about twice its table delay, and the global route
# after them lengthens some wires. On top-grt-4's global route an HB4 and an
# HB3 behind a NOR2x1 with 138 ps of slew took 159.7 and 85.5 ps, and the
# reset synchronizer's path into u_input_stage.in_valid[3] went to -280.9 ps
# of setup (-101.3 ps over the design before the cells). Each endpoint left
# under $setup_margin of setup slack loses delay cells in front of it, the
# slowest first, until the delay taken out covers its miss; the design is
# timed again and this repeats. Hold at those endpoints is left to the fix
# stage, which times the extracted route.
proc eco_hold_cell {inst} {
    expr {[string match hold_* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]}
}

proc eco_hold_cell_delay {inst} {
    set name [$inst getName]
    set input [sta::find_pin $name/A]
    set output [sta::find_pin $name/Y]
    if {$input eq "NULL" || $input eq "" || $output eq "NULL" || $output eq ""} {
        utl::error FLW 1084 "no timing pins on $name"
    }
    set arrive_in [expr {max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
    set arrive_out [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
    expr {$arrive_out - $arrive_in}
}

proc eco_hold_remove {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

proc eco_hold_give_back {setup_margin rounds {count 100000}} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends {}
        foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                -slack_max $setup_margin] {
            lappend ends [get_property $path endpoint] [get_property $path slack]
        }
        set chosen {}
        set endpoints 0
        foreach {pin slack} $ends {
            if {[get_property $pin is_port]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            # the delay cells in front of the pin, nearest first
            set cells {}
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [eco_driver $net]
                if {$driver eq "NULL" || ![eco_hold_cell $driver]} {
                    break
                }
                lappend cells [list $driver [eco_hold_cell_delay $driver]]
                set net [[$driver findITerm A] getNet]
            }
            if {[llength $cells] == 0} {
                continue
            }
            incr endpoints
            set need [expr {$setup_margin - $slack}]
            foreach entry [lsort -real -decreasing -index 1 $cells] {
                if {$need <= 0} {
                    break
                }
                lappend chosen [lindex $entry 0]
                set need [expr {$need - [lindex $entry 1]}]
            }
        }
        foreach inst $chosen {
            eco_hold_remove $inst
        }
        incr total [llength $chosen]
        utl::info FLW 1085 "setup given back, round $round: [llength $chosen] delay cells taken out at $endpoints endpoints"
        if {[llength $chosen] == 0} {
            break
        }
    }
    utl::info FLW 1086 "setup given back: $total delay cells taken out in all"
    return $total
}
