# LEVEL, STAGE (floorplan or placed), DEF and PARTITION_LEF come from make
set level $::env(LEVEL)
set stage $::env(STAGE)
set ::failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc setting {name} {
    set file [open flow/$::level/config.mk]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name = (.*)$" $text -> value]} {
        return ""
    }
    string trim $value
}

# From a net, through buffers and inverters, to the next scan input (the
# flop's output net is returned) or to the chain's output port.
proc next_link {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [list NULL $port]
            }
        }
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            set master [[$inst getMaster] getName]
            set pin [[$sink getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [list [[$inst findITerm QN] getNet] ""]
            }
            if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list NULL ""]
}

proc box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# targets
if {$level eq "attn_part"} {
    set top_layer M6
    set pin_edge east
    set planned_chains {0 1 2 3}
    set pin_channel 14.0
} else {
    set top_layer M7
    set pin_edge south
    set planned_chains {16 17 18 19}
    set partition_orientations {u_part0 R0 u_part1 R0 u_part2 MY u_part3 MY}
    set largest_channel 12.0
    set spine_width 70.0
}

# flow settings
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "routing ends at $top_layer"
set listed {}
foreach {clock numbers} [setting SCAN_CHAINS] {
    lappend listed {*}$numbers
}
check {[lsort -integer $listed] eq $planned_chains} "scan chains $planned_chains are planned"

# libraries and the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/$memory.lef
}
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] core_left core_bottom core_right core_top
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

if {$stage eq "floorplan" && $level eq "attn_part"} {
    # cells, taps aside, and macros over the core
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
    check {abs($utilization - 63.0) <= 4.0} [format "utilization %.1f%% is near 63%%" $utilization]
    set height [expr {$core_top - $core_bottom}]
    check {abs(round($height / 0.54) * 0.54 - $height) < 0.001} [format "core height %.3f um is whole row pairs" $height]
    set width [microns [$die dx]]
    set aspect [expr {[microns [$die dy]] / $width}]
    check {abs($aspect - 1.1) <= 0.05} [format "die %.1f by %.1f um is 1.1 times as tall as wide" $width [microns [$die dy]]]
}

if {$stage eq "floorplan"} {
    # At the top the rows, and so the core, cover the spine alone: macros
    # are held to the die there.
    if {$level ne "attn_part"} {
        lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $value }] core_left core_bottom core_right core_top
    }

    # macros: inside the core, apart, and turned as planned
    foreach inst $macros {
        lassign [box $inst] x0 y0 x1 y1
        set name [$inst getName]
        check {$x0 >= $core_left - 0.001 && $y0 >= $core_bottom - 0.001 && $x1 <= $core_right + 0.001 && $y1 <= $core_top + 0.001} "$name lies in the core"
        check {[$inst getPlacementStatus] in {LOCKED FIRM}} "$name is fixed"
        foreach other $macros {
            if {$other eq $inst} continue
            lassign [box $other] u0 v0 u1 v1
            if {$u0 < $x1 - 0.001 && $u1 > $x0 + 0.001 && $v0 < $y1 - 0.001 && $v1 > $y0 + 0.001} {
                check 0 "$name overlaps [$other getName]"
            }
        }
    }

    if {$level eq "attn_part"} {
        # every memory's pins face east, with a free channel in front of them
        foreach inst $macros {
            set name [$inst getName]
            check {[$inst getOrient] in {MY R180}} "$name has its pins east ([$inst getOrient])"
            lassign [box $inst] x0 y0 x1 y1
            set free 1
            foreach other $macros {
                if {$other eq $inst} continue
                lassign [box $other] u0 v0 u1 v1
                if {$u0 < $x1 + $pin_channel && $u1 > $x1 && $v0 < $y1 && $v1 > $y0} {
                    set free 0
                }
            }
            check {$free && $x1 + $pin_channel <= $core_right + 0.001} "$name has a $pin_channel um channel on its pin side"
        }
    } else {
        # partitions: turned to face the spine, plain channels of at most 12 um
        dict for {name orientation} $partition_orientations {
            set inst [$block findInst $name]
            check {$inst ne "NULL" && [$inst getOrient] eq $orientation} "$name is placed $orientation"
        }
        lassign [box [$block findInst u_part0]] west_x0 south_y0 west_x1 south_y1
        lassign [box [$block findInst u_part1]] - north_y0 - north_y1
        lassign [box [$block findInst u_part2]] east_x0 - east_x1 -
        set die_right [microns [$die xMax]]
        set die_top [microns [$die yMax]]
        foreach {gap label} [list \
            $west_x0 "west edge" [expr {$die_right - $east_x1}] "east edge" \
            $south_y0 "south edge" [expr {$die_top - $north_y1}] "north edge" \
            [expr {$north_y0 - $south_y1}] "between the pairs"] {
            check {$gap >= 0 && $gap <= $largest_channel} [format "channel at the %s is %.2f um" $label $gap]
        }
        set spine [expr {$east_x0 - $west_x1}]
        check {abs($spine - $spine_width) <= 15.0} [format "spine is %.1f um wide" $spine]
        set outside 0
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[microns [$area xMin]] < $west_x1 - 0.001 || [microns [$area xMax]] > $east_x0 + 0.001} {
                incr outside
            }
        }
        check {$outside == 0} "rows lie in the spine alone ($outside reach a channel)"
    }
}

if {$stage eq "placed"} {
    # pins: every signal pin on its edge; the core clock in the middle
    set die_left [microns [$die xMin]]
    set die_right [microns [$die xMax]]
    set die_bottom [microns [$die yMin]]
    set misplaced {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set pin [$port getBBox]
        switch $pin_edge {
            east { set on_edge [expr {abs([microns [$pin xMax]] - $die_right) < 0.01}] }
            south { set on_edge [expr {abs([microns [$pin yMin]] - $die_bottom) < 0.01}] }
        }
        if {!$on_edge} {
            lappend misplaced [$port getName]
        }
    }
    check {[llength $misplaced] == 0} "every signal pin is on the $pin_edge edge ([llength $misplaced] are not: [lrange $misplaced 0 4])"
    set clock [[$block findBTerm core_clk] getBBox]
    if {$level eq "attn_part"} {
        set middle [expr {[microns [$die yMax]] / 2.0}]
        set at [microns [expr {([$clock yMin] + [$clock yMax]) / 2}]]
        check {abs($at - $middle) <= 2.0} [format "core_clk is %.1f um from the middle of the spine edge" [expr {$at - $middle}]]
    } else {
        set spine_left [lindex [box [$block findInst u_part0]] 2]
        set spine_right [lindex [box [$block findInst u_part2]] 0]
        set at [microns [expr {([$clock xMin] + [$clock xMax]) / 2}]]
        check {$at > $spine_left && $at < $spine_right} [format "core_clk enters under the spine at %.1f um" $at]
    }

    # scan: each chain runs from its input port to its output port, and every
    # scan flop lies on one
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set on_chains 0
    foreach chain $planned_chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$net ne "NULL" && $end eq "" && $length <= $scan_flops} {
            lassign [next_link $net "scan_out\[$chain\]"] net end
            if {$net ne "NULL"} {
                incr length
            }
        }
        check {$end ne "" && $length > 0} "chain $chain reaches scan_out\[$chain\] through $length scan flops"
        incr on_chains $length
    }
    check {$on_chains == $scan_flops} "all $scan_flops scan flops are on the chains ($on_chains found)"

    if {$level eq "berwick_attn"} {
        # cells only in the spine, none in the channels
        set spine_left [lindex [box [$block findInst u_part0]] 2]
        set spine_right [lindex [box [$block findInst u_part2]] 0]
        set outside 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            lassign [box $inst] x0 y0 x1 y1
            if {$x0 < $spine_left - 0.001 || $x1 > $spine_right + 0.001} {
                incr outside
            }
        }
        check {$outside == 0} "no cell lies in a channel ($outside do)"

        # the top routes over the partitions on M7 alone
        foreach name {u_part0 u_part1 u_part2 u_part3} {
            lassign [box [$block findInst $name]] x0 y0 x1 y1
            set layers {}
            foreach obstruction [$block getObstructions] {
                set area [$obstruction getBBox]
                if {[microns [$area xMin]] <= $x0 + 1.5 && [microns [$area xMax]] >= $x1 - 1.5 &&
                    [microns [$area yMin]] <= $y0 + 1.5 && [microns [$area yMax]] >= $y1 - 1.5} {
                    lappend layers [[$area getTechLayer] getName]
                }
            }
            check {[lsort -unique $layers] eq {M1 M2 M3 M4 M5 M6}} "routing over $name is blocked on M1 to M6"
        }
    }
}

puts "[expr {$::failures ? "FAILED" : "PASSED"}]: $level $stage, $::failures misses"
exit [expr {$::failures ? 1 : 0}]
