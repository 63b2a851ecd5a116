# The park gate stops the core clock at its root. The registers ahead of it
# (the pin registers, the park controller and the core side of the two
# handshakes) hang on the ungated root, a whole tree earlier than the
# stations that they feed. A chain of buffers ahead of them, and ahead of the
# pin registers' own gates, brings them to the mean arrival of the registers
# below the park gate.
set block [ord::get_db_block]
set park_gate [$block findInst u_park_gate.u_icg]

proc clock_cell {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# sink pins of the tree on a net, through its buffers
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_cell $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# register clock pins under sink pins, through clock gates
proc registers_below {sinks} {
    set pins {}
    foreach sink $sinks {
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend pins {*}[registers_below [tree_sinks [[$inst findITerm GCLK] getNet]]]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend pins $sink
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $pins {
        set pin [sta::db_to_sta_pin $pin]
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    expr {$sum / [llength $pins]}
}

if {$park_gate ne "NULL"} {
    set gate_pin [$park_gate findITerm CLK]
    set gate_net [$gate_pin getNet]
    set root [[$block findBTerm core_clk] getNet]
    set always_on {}
    foreach sink [tree_sinks $root] {
        if {$sink ne $gate_pin} {
            lappend always_on $sink
        }
    }
    set early [registers_below $always_on]
    set late [registers_below [tree_sinks [[$park_gate findITerm GCLK] getNet]]]
    set target [mean_arrival $late]
    set start [mean_arrival $early]
    puts [format "park: %d registers ahead of the gate at %.1f ps, %d below it at %.1f ps" \
        [llength $early] $start [llength $late] $target]
}

# the tree builder may have balanced them already
if {$park_gate ne "NULL" && $target - $start > 15.0} {

    # the ungated sinks onto one net, driven from the gate's own clock net
    set x 0
    set y 0
    foreach sink $always_on {
        set net [$sink getNet]
        $sink disconnect
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $always_on]}]
    set y [expr {$y / [llength $always_on]}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_park_0]
    set net [odb::dbNet_create $block clknet_park_0]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    [$driver findITerm A] connect $gate_net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach sink $always_on {
        $sink connect $net
    }

    # tree buffers that served only those sinks
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_park_* [$inst getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            set again 1
        }
    }

    # one stage at a time ahead of the driver, until the gap is under half a stage
    lassign [$park_gate getLocation] gate_x gate_y
    set stage_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
    set now [mean_arrival $early]
    set stage 0
    while {$target - $now > 0} {
        incr stage
        set buffer [odb::dbInst_create $block $stage_master clkbuf_park_$stage]
        set link [odb::dbNet_create $block clknet_park_$stage]
        $link setSigType CLOCK
        set first [$driver findITerm A]
        $first disconnect
        $first connect $link
        [$buffer findITerm Y] connect $link
        [$buffer findITerm A] connect $gate_net
        $buffer setLocation [expr {$gate_x + ($x - $gate_x) * $stage / 40}] [expr {$gate_y + ($y - $gate_y) * $stage / 40}]
        $buffer setPlacementStatus PLACED
        set driver $buffer
        set before $now
        set now [mean_arrival $early]
        if {$target - $now < 0 && $now - $target > $target - $before} {
            # one stage too many: take it back
            foreach iterm [$link getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $gate_net
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $link
            incr stage -1
            set now [mean_arrival $early]
            break
        }
        if {$stage >= 40} break
    }
    puts [format "park: %d stages bring the registers ahead of the gate to %.1f ps, against %.1f ps" $stage $now $target]
}
