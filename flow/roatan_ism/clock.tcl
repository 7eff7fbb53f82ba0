source [file dirname $::env(FLOW_SETUP)]/../lib/odb.tcl
source [file dirname $::env(FLOW_SETUP)]/../../scripts/sram_clock.tcl

sram_clock_hold $::buffer_master

# The lanes' clock pins are held off the tree too. Their views carry the
# lane's own insertion delay (about 500 ps at SS), and the tree builder put
# them on its macro tree with every clock gate, then delayed the register
# tree behind chains of delay buffers to meet them, so that each gate was
# clocked about 360 ps before the registers that drive its enable. The lanes
# get a branch of their own after the tree (clock_tap.tcl).
set ::lane_clock_nets [clock_pins_hold $::lane_master clk]
utl::info FLW 958 "[dict size $::lane_clock_nets] lane clock pins held off the tree"

# The tree is built and repaired against the platform's clock wire estimate
# (51 ohm/um), not the M5 estimate of the session setup. A global route of a
# tree built against M5 gave a mean register latency of 772 ps against the 670
# that M5 predicted, and 766 for the platform's estimate of the same tree.
source $::env(PLATFORM_DIR)/setRC.tcl

# A clock gate clocks its registers one gated subtree later than it is clocked
# itself, so a gate whose registers spread along the strip (the input stage's
# 512-bit entries) is clocked about 250 ps ahead of them and its enable loses
# that time. Each such gate is split into copies with the same enable, one for
# every patch of registers, each placed in the middle of its patch.
proc split_by_location {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $sinks] < 16} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 $half-1] $span] \
        [split_by_location [lrange $sorted $half end] $span]]
}

# The net that a gate's enable leaves its logic on, ahead of the buffers that
# the placement's repair put in front of the enable's other loads: on
# top-grt-5 the sequencer's switch passed three such buffers (260 ps) before
# its gates' enable buffer. Only buffers are passed, so the sense stays.
proc enable_root {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set block [ord::get_db_block]
set patch [dbu 60.0]
set fast_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set enable_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set enable_repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set step [dbu 60.0]
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }

    # every gate's enable arrives late in the cycle and an RVT gate takes
    # 60 to 70 ps of setup at the slow corner, an SLVT gate about 45
    $gate swapMaster $fast_gate

    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [split_by_location $sinks $patch]
    if {[llength $groups] < 2} {
        continue
    }
    set family [list $gate]
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        if {$group eq [lindex $groups 0]} {
            $gate setLocation $x $y
            continue
        }
        incr copies
        incr index
        set copy [odb::dbInst_create $block $fast_gate "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend family $copy
    }

    # The enable leaves its driver through a buffer in the middle of the
    # copies and runs both ways along the strip through repeaters at most
    # 60 um apart, each driving the copies next to it. The timer's repair
    # leaves a plain buffer chain along the strip instead, 100 ps a stage.
    set xs [lmap member $family {lindex [$member getLocation] 0}]
    set ys [lmap member $family {lindex [$member getLocation] 1}]
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set enable [enable_root [[$gate findITerm ENA] getNet]]
    set buffer [odb::dbInst_create $block $enable_buffer "[$gate getName]_enable"]
    [$buffer findITerm A] connect $enable
    set centre [odb::dbNet_create $block "[$enable getName]_gates"]
    [$buffer findITerm Y] connect $centre
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    foreach member $family {
        [$member findITerm ENA] disconnect
    }
    foreach side {-1 1} {
        set reach {}
        foreach member $family x $xs {
            if {($x - $centre_x) * $side >= 0 && !($side > 0 && $x == $centre_x)} {
                lappend reach [list $member [expr {abs($x - $centre_x)}]]
            }
        }
        set net $centre
        set last 0
        set count 0
        foreach entry [lsort -integer -index 1 $reach] {
            lassign $entry member distance
            while {$distance - $last > $step} {
                # no stretch of the enable longer than the step: a repeater at
                # the last copy's distance left up to 143 um to one buffer
                # with 304 ps of slew at its end (run top-grt-5)
                set last [expr {min($distance, $last + $step)}]
                incr count
                set repeater [odb::dbInst_create $block $enable_repeater \
                    "[$gate getName]_enable_[expr {$side < 0 ? "west" : "east"}]_$count"]
                [$repeater findITerm A] connect $net
                set net [odb::dbNet_create $block "[$repeater getName]_net"]
                [$repeater findITerm Y] connect $net
                $repeater setLocation [expr {$centre_x + $side * $last}] $centre_y
                $repeater setPlacementStatus PLACED
            }
            [$member findITerm ENA] connect $net
        }
    }
    utl::info FLW 955 "[$gate getName] split into [llength $groups] gates of [join [lmap group $groups {llength $group}] {, }] registers"
}
utl::info FLW 956 "$copies clock gate copies added"
global_connect

# each enable now reaches its copies along the strip, so its net is buffered
estimate_parasitics -placement
repair_design
detailed_placement

# Port registers get a branch of their own, a buffer that drives every
# register on a path from or to a signal port and every clock gate in front of
# one. The tree builder builds it as a tree of its own, which the tree stage's
# hook then pads to one arrival, instead of leaving the port registers on
# branches of the whole strip that spread over 115 ps.
source [file dirname $::env(FLOW_SETUP)]/../../scripts/clock_trunk.tcl
source [file dirname $::env(FLOW_SETUP)]/../../scripts/port_registers.tcl
set clock_net [[$block findBTerm clk] getNet]
set port_sinks {}
foreach cell [signal_port_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    if {[$clock_pin getNet] eq $clock_net} {
        dict set port_sinks [$inst getName] $clock_pin
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
        && [[[$driver getInst] findITerm CLK] getNet] eq $clock_net} {
        dict set port_sinks [[$driver getInst] getName] [[$driver getInst] findITerm CLK]
    }
}
set sinks {}
foreach iterm [dict values $port_sinks] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
}
lassign [centre $sinks] x y
set port_net [trunk_buffer clk_ports BUFx24_ASAP7_75t_L $x $y $clock_net]
move_sinks $sinks $port_net
set gates [llength [lsearch -all [lmap sink $sinks {[[[lindex $sink 0] getInst] getMaster] getName}] ICG*]]
utl::info FLW 974 "port branch: [expr {[llength $sinks] - $gates}] registers and $gates clock gates"
