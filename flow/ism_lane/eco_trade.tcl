# Round script of the lane's fourth ECO round and later: before the round's
# repairs, delay cells on paths that miss setup are taken down a size where
# the hold slack behind them allows it, then the round goes on as
# flow/ism_lane/eco.tcl's (its skeleton is repeated here, since a change of
# that script would rebuild the earlier rounds, which hash it). After run
# lane-eco-7 one endpoint missed setup by 3.6 ps at SS, base_q[13] behind
# the input base_offset[13], through a chain of hold buffers with an HB4
# (120.7 ps at SS) that the round's moves, threshold swaps and sizing up,
# cannot take smaller; its hold slack at FF was +50.7 ps.
source [file dirname [info script]]/../lib/load.tcl
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/eco_split.tcl
proc eco_legalize {changed {max_displacement {}}} {
    eco_legalize_new_first $changed $max_displacement [dict get $::eco_round masters]
}

# the delay cell a size down, same threshold voltage, with what it gives
# back at SS and takes from hold at FF (the kit's tables into about 1.4 fF at
# 10 ps of input slew, as in flow/lib/eco_hold.tcl)
proc eco_trade_smaller {master} {
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_(.*)$} $master -> size vt]} {
        return ""
    }
    set fast {1 15 2 22 3 30 4 40}
    set slow {1 30 2 45 3 60 4 80}
    set down [expr {$size - 1}]
    list HB${down}xp67_ASAP7_75t_$vt [expr {[dict get $slow $size] - [dict get $slow $down]}] \
        [expr {[dict get $fast $size] - [dict get $fast $down]}]
}

# buffers and delay cells in front of a pin, each driving only the next
proc eco_trade_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set loads [lmap load [$net getITerms] {if {![$load isInputSignal]} continue; set load}]
        set driver [eco_driver $net]
        if {[llength $loads] != 1 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

proc eco_hold_trade {setup_margin hold_margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setup_margin] {
        lappend ends [get_property $path endpoint] [get_property $path slack]
    }
    set traded 0
    foreach {pin slack} $ends {
        if {[get_property $pin is_port]} {
            continue
        }
        set need [expr {$setup_margin - $slack}]
        foreach inst [eco_trade_chain [sta::sta_to_db_pin $pin]] {
            set smaller [eco_trade_smaller [[$inst getMaster] getName]]
            if {$need <= 0 || $smaller eq ""} {
                continue
            }
            lassign $smaller master gain cost
            set hold [get_property [sta::find_pin [$inst getName]/Y] slack_min]
            if {$hold - $cost < $hold_margin} {
                continue
            }
            utl::info FLW 1090 [format "%s: %s to %s, setup %.1f ps at %s, hold %.1f ps behind it" \
                [$inst getName] [[$inst getMaster] getName] $master $slack [get_full_name $pin] $hold]
            $inst swapMaster [[ord::get_db] findMaster $master]
            set need [expr {$need - $gain}]
            incr traded
        }
    }
    utl::info FLW 1091 "$traded delay cells taken a size down for setup"
    return $traded
}

load_database $::env(ECO_DATABASE)
time_routed $::env(ECO_SDC) $::env(ECO_SPEF)
eco_report_paths "before the round"

remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental

eco_round_begin
eco_hold_trade $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
eco_report "after the delay cells' trade"
eco_hb_repeaters BUFx2
eco_split_far_slew $::env(ECO_FAR_SLEW_MARGIN) $::env(ECO_FAR_GAP) $::env(ECO_FAR_REACH)
eco_split_far_setup $::env(ECO_SETUP_MARGIN) 200 $::env(ECO_FAR_WIRE) $::env(ECO_FAR_GAP) $::env(ECO_FAR_REACH) \
    $::env(ECO_FAR_LOADS)
eco_round_end {} $::env(ECO_OUT)
