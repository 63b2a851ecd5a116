# Chains are stitched by location before the tree, so two neighbours in a
# chain often hang on different leaves, and every such link needed hold
# buffers. Now that the leaves are known, each chain keeps its flops but is
# walked again one leaf at a time: leaves in the order in which the old chain
# reached them, and inside a leaf from each flop to the nearest one left.
set block [ord::get_db_block]

proc scan_next {net} {
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            return [list port $port]
        }
    }
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        if {[[$sink getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {[string match scan_out_*_buffer [$inst getName]]} {
            return [list end $inst]
        }
    }
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set found [scan_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set links 0
set leaf_links 0
# Chains are found from their ports, since repair may have taken out a port
# buffer. Each link keeps the net that fed it, so the port buffers stay.
set chains {}
foreach {clock numbers} $::env(SCAN_CHAINS) {
    lappend chains {*}$numbers
}
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }

    # the chain as stitched
    set flops {}
    set net [$input getNet]
    while 1 {
        set found [scan_next $net]
        if {$found eq ""} {
            error "scan chain $chain breaks after [llength $flops] flops"
        }
        lassign $found kind end
        if {$kind ne "flop"} break
        if {![llength $flops]} {
            set start [[$end findITerm SI] getNet]
        }
        lappend flops $end
        set net [[$end findITerm QN] getNet]
    }

    # leaves in the order the old chain reached them
    set leaves [dict create]
    set index 0
    foreach flop $flops {
        dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop $index]
        incr index
    }
    set order {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members { incr sum [lindex $member 1] }
        lappend order [list $leaf [expr {double($sum) / [llength $members]}]]
    }
    set order [lsort -real -index 1 $order]

    # walk each leaf from the flop nearest the last one placed, from the port
    # buffer where repair kept it
    set walk {}
    set buffer [$block findInst "scan_in_${chain}_buffer"]
    if {$buffer ne "NULL"} {
        set start [[$buffer findITerm Y] getNet]
        lassign [$buffer getLocation] last_x last_y
    } else {
        lassign [[lindex $flops 0] getLocation] last_x last_y
    }
    foreach entry $order {
        set left {}
        foreach member [dict get $leaves [lindex $entry 0]] {
            lappend left [lindex $member 0]
        }
        while {[llength $left]} {
            set best 0
            set best_gap -1
            for {set i 0} {$i < [llength $left]} {incr i} {
                lassign [[lindex $left $i] getLocation] x y
                set gap [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best_gap < 0 || $gap < $best_gap} {
                    set best $i
                    set best_gap $gap
                }
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend walk $flop
            lassign [$flop getLocation] last_x last_y
        }
    }

    # stitch again
    if {$kind eq "end"} {
        set output [$end findITerm A]
        $output disconnect
    } else {
        $end disconnect
    }
    foreach flop $walk {
        [$flop findITerm SI] disconnect
    }
    set link $start
    set previous ""
    foreach flop $walk {
        [$flop findITerm SI] connect $link
        if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
            incr leaf_links
        }
        incr links
        set previous $flop
        set link [[$flop findITerm QN] getNet]
    }
    if {$kind eq "end"} {
        $output connect $link
    } else {
        $end connect $link
    }
    puts "scan: chain $chain stitched again over [llength $order] leaves, [llength $walk] flops"
}
puts "scan: $leaf_links of $links links now join flops on one leaf"

# buffers and inverter pairs that served only the old links
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
puts "scan: $removed buffers and inverters left without a load removed"
