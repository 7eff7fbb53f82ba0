source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/odb.tcl
source [file dirname [info script]]/../../scripts/sram_clock.tcl
source [file dirname [info script]]/../../scripts/clock_trunk.tcl

sram_clock_hold [list $::sram_master $::buffer_sram_master]

# The tree is built on the platform's clock wire estimate (51 ohm/um), which
# the top's global route matched within 6 ps, not on the M5 estimate of the
# session setup.
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]

# Patches of about 31 x 42 um: four across the strip and four up each channel.
# Channels narrower than 10 um hold no registers.
set channel_min 10.0
set patch_width 31.0
set patch_height 42.0
set master BUFx24_ASAP7_75t_L

# Trunk wires get a repeater every 25 um. The vertical clock layer (M5) is
# crowded in the east channel, and the global router took its 42 to 85 um
# spine nets round by M4 and M6 at three times their length, which made that
# channel's taps 90 to 140 ps late.
set span 25.0

# regions: the strip below the working tier, and the channels between the SRAM columns above it
set strip_top [tcl::mathfunc::min {*}[lmap sram [instances_of $::sram_master] {[$sram getBBox] yMin}]]
set columns {}
foreach sram [instances_of $::sram_master] {
    lappend columns [list [[$sram getBBox] xMin] [[$sram getBBox] xMax]]
}
set channels {}
set edge [$core xMin]
foreach column [lsort -integer -index 0 $columns] {
    lassign $column low high
    if {$low - $edge > [dbu $channel_min]} {
        lappend channels [list $edge $low]
    }
    set edge [expr {max($edge, $high)}]
}
utl::info FLW 971 "strip up to [format %.2f [microns $strip_top]] um, channels [join [lmap channel $channels {format {%.2f to %.2f} [microns [lindex $channel 0]] [microns [lindex $channel 1]]}] {, }] um"

set strip_sinks {}
set gates {}
set channel_sinks [lrepeat [llength $channels] {}]
foreach sink [clock_sinks $clock_net] {
    lassign $sink iterm x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $sink
    } elseif {$y < $strip_top} {
        lappend strip_sinks $sink
    } else {
        set best 0
        set best_distance inf
        set index 0
        foreach channel $channels {
            set distance [expr {abs($x - ([lindex $channel 0] + [lindex $channel 1]) / 2)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset channel_sinks $best [concat [lindex $channel_sinks $best] [list $sink]]
    }
}

# trunk: a root buffer over the clock pin, a half buffer in the strip below
# each channel, and from each half buffer a tap in every patch of the strip on
# its side and a spine up its channel
set strip_y [expr {([$core yMin] + $strip_top) / 2}]
set root [trunk_buffer clk_trunk $master [$pin_box xMin] [expr {[$core yMin] + [dbu 2.0]}] $clock_net]
set halves {}
foreach channel $channels {
    set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    lappend halves [list $x [trunk_buffer clk_half_[llength $halves] $master $x $strip_y $root $span]]
}
proc nearest_half {halves x} {
    set best [lindex $halves 0 1]
    set best_distance inf
    foreach half $halves {
        if {abs([lindex $half 0] - $x) < $best_distance} {
            set best_distance [expr {abs([lindex $half 0] - $x)}]
            set best [lindex $half 1]
        }
    }
    return $best
}

set ::clock_tap_nets {}
set strip_patches [expr {max(1, round(double([$core dx]) / [dbu $patch_width]))}]
foreach patch [patches $strip_sinks 1 [$core xMin] [$core xMax] $strip_patches] {
    lassign [centre $patch] x y
    set tap [trunk_buffer clk_tap_strip_[llength $::clock_tap_nets] $master $x $y [nearest_half $halves $x] $span]
    move_sinks $patch $tap
    lappend ::clock_tap_nets [$tap getName]
}

# The spine splits in two at each level, each half of the channel's taps
# driven from a buffer at their middle, so that every tap of the channel is
# the same number of buffers and about the same wire from the strip.
proc spine {name master span net x low high patches} {
    if {[llength $patches] == 1} {
        set patch [lindex $patches 0]
        lassign [centre $patch] tap_x tap_y
        set tap [trunk_buffer $name $master $tap_x $tap_y $net $span]
        move_sinks $patch $tap
        lappend ::clock_tap_nets [$tap getName]
        return
    }
    set middle [expr {($low + $high) / 2}]
    set half [expr {[llength $patches] / 2}]
    set net [trunk_buffer ${name}_mid $master $x $middle $net $span]
    spine ${name}_0 $master $span $net $x $low $middle [lrange $patches 0 $half-1]
    spine ${name}_1 $master $span $net $x $middle $high [lrange $patches $half end]
}
set patch_count [expr {max(1, round(double([$core yMax] - $strip_top) / [dbu $patch_height]))}]

# Each spine runs along the outer edge of its channel, beside the SRAM column
# at the die's edge. The middle of the east channel, where the loader's words
# fan out, leaves the vertical clock layer (M5) few free tracks between the
# tiers, and spine nets routed there came out 30 to 50 ps slower than the
# same nets in the west channel.
set index 0
set die_centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach sinks $channel_sinks half $halves channel $channels {
    lassign $channel low high
    if {($low + $high) / 2 < $die_centre} {
        set x [expr {$low + [dbu [expr {$::sram_keep_out + 1.0}]]}]
    } else {
        set x [expr {$high - [dbu [expr {$::sram_keep_out + 1.0}]] - [[[ord::get_db] findMaster $master] getWidth]}]
    }
    set mouth [trunk_buffer clk_channel_[incr index] $master $x [expr {$strip_top - [dbu 2.0]}] [lindex $half 1] $span]
    spine clk_tap_channel_$index $master $span $mouth $x $strip_top [$core yMax] \
        [patches $sinks 2 $strip_top [$core yMax] $patch_count]
}

# Clock gates hang on the half buffers, one level above the taps, because a
# gate and its own tree take about the delay of a tap buffer and its tree.
foreach sink $gates {
    lassign $sink iterm x y
    move_sinks [list $sink] [nearest_half $halves $x]
    lappend ::clock_tap_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
utl::info FLW 972 "clock trunk with [llength $::clock_tap_nets] tap nets: [llength $strip_sinks] registers in the strip, [join [lmap sinks $channel_sinks {llength $sinks}] { and }] in the channels, [llength $gates] clock gates"
# The names go in as plain words: a list would brace the gated nets of the
# lane buffer's ring (u_buffer.ring\[0\].entry_clk), and the tree builder
# would look for the braces too.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $::clock_tap_nets { }]}"
