source [file dirname [info script]]/clock_trunk.tcl

# Macro clock pins are held off the tree while it is built, so that the tree
# builder does not put them on a macro tree of their own, clocked well ahead
# of the registers, and are hung on the tree afterwards. Gives the net of
# each instance's pin by instance name.
proc clock_pins_hold {master pin} {
    set held {}
    foreach inst [instances_of $master] {
        set iterm [$inst findITerm $pin]
        dict set held [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
    return $held
}

proc sram_clock_hold {masters} {
    set ::sram_clock_nets {}
    foreach master $masters {
        set ::sram_clock_nets [dict merge $::sram_clock_nets [clock_pins_hold $master clk]]
    }
    utl::info FLW 950 "[dict size $::sram_clock_nets] SRAM clock pins held off the tree"
}

# the net at the top of the chain of buffers that drives this net: the clock
# that the tree builder buffered, or a clock gate's output
proc sram_clock_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return NULL }
    }
}

# Each SRAM is clocked through a buffer of its own beside its clock pin, which
# takes the input of the nearest leaf buffer of the register tree that its own
# clock feeds, so that the SRAM latches with the registers around it. A tap
# higher up the tree lies up to 150 um away, and the long branch then costs
# thousands of hold buffers. A leaf of another tree, behind a clock gate, would
# clock the SRAM only while that gate is open. Where the nearest leaf is
# further than one span, the SRAM's branch gets repeaters every span and
# starts higher up the tree (matched_tap). Leaves added for stray registers
# (near_leaves) end a chain of repeaters already, and are not taken. Gives
# each SRAM's buffer input with its nearest leaf buffer.
proc sram_clock_tap {keep_out {span 25.0}} {
    set block [ord::get_db_block]
    set pairs {}
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_near_* [$inst getName]]} {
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
        set root [$block findNet $net_name]
        set tap $root
        set nearest NULL
        set best_distance inf
        dict for {leaf_name leaf} $leaves {
            set leaf_input [[$leaf findITerm A] getNet]
            if {$leaf_input eq "NULL" || [sram_clock_root $leaf_input] ne $root} {
                continue
            }
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set tap [[$leaf findITerm A] getNet]
                set nearest $leaf
            }
        }

        # The buffer stands just outside the SRAM's keep-out, level with its
        # clock pin, or in the nearest row. Where that row is more than a span
        # from the pin, as for the top's output buffers over the strip, the
        # buffer is the strongest, since the wire to the pin can have no
        # repeater.
        set macro_box [$inst getBBox]
        set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [dbu 1.0])}]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - [dbu [expr {$keep_out + 1.0}]]}]
        } else {
            set x [expr {[$macro_box xMax] + [dbu [expr {$keep_out + 1.0}]]}]
        }
        set sram_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        lassign [on_rows $x $y [$sram_clock_buffer getWidth] [$sram_clock_buffer getHeight]] row_x row_y
        if {abs($row_x - $x) + abs($row_y - $y) > [dbu $span]} {
            set sram_clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        }
        lassign [on_rows $x $y [$sram_clock_buffer getWidth] [$sram_clock_buffer getHeight]] x y

        lassign [matched_tap $tap $x $y $span] tap level
        set input [trunk_repeaters clkbuf_sram_$name [$sram_clock_buffer getName] $x $y $tap $span]
        set buffer [odb::dbInst_create $block $sram_clock_buffer "clkbuf_sram_$name"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block "clknet_sram_$name"]
        $local setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $local
        [$inst findITerm clk] connect $local
        utl::info FLW 951 "$name clocked from [$tap getName], $level levels above the nearest leaf, [format %.1f [microns $best_distance]] um from that leaf"
        if {$nearest ne "NULL"} {
            lappend pairs [list [$buffer findITerm A] $nearest]
        }
    }
    return $pairs
}
