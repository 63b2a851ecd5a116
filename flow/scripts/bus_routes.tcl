set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/fakeram7_64x256.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {u_part0 u_part1 u_part2 u_part3}
set partition_boxes {}
foreach partition $partitions {
    set box [[$block findInst $partition] getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no registers match $pattern"
    }
    return $found
}

proc repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc output_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc input_nets {insts {pins {D}}} {
    set nets {}
    foreach inst $insts {
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc port_nets {patterns} {
    set nets {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [$bterm getNet]
            }
        }
    }
    return $nets
}

proc partition_nets {pattern} {
    set nets {}
    foreach partition $::partitions {
        foreach iterm [[$::block findInst $partition] getITerms] {
            if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# A bus leg is the nets from its drivers through repeaters, onward to its
# loads, or back from its loads to their driver.
proc forward {nets} {
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [repeater $inst]} {
                lappend nets {*}[output_nets [list $inst]]
            }
        }
    }
    dict values $seen
}

proc backward {nets} {
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [repeater $inst]} {
                lappend nets {*}[input_nets [list $inst] A]
            }
        }
    }
    dict values $seen
}

# length of a horizontal or vertical segment over the partitions
proc over_partitions {from to} {
    lassign [lsort -integer [list [lindex $from 0] [lindex $to 0]]] left right
    lassign [lsort -integer [list [lindex $from 1] [lindex $to 1]]] bottom top
    set over 0
    foreach box $::partition_boxes {
        lassign $box box_left box_bottom box_right box_top
        set width [expr {min($right, $box_right) - max($left, $box_left)}]
        set height [expr {min($top, $box_top) - max($bottom, $box_bottom)}]
        if {$width >= 0 && $height >= 0} {
            incr over [expr {$width + $height}]
        }
    }
    return $over
}

# routed length by layer, and over the partitions, from each net's wire
proc layer_lengths {nets} {
    set lengths [dict create]
    set ::over [dict create]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} break
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set last {}
            } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last]} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths [[$decoder getLayer] getName] $length
                    dict incr ::over [[$decoder getLayer] getName] [over_partitions $last $point]
                }
                set last $point
            }
        }
    }
    return $lengths
}

proc leg {label nets} {
    set lengths [layer_lengths $nets]
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set shares {}
    foreach layer [lsort [dict keys $lengths]] {
        set length [dict get $lengths $layer]
        if {$length > 0} {
            lappend shares [format "%s %.0f%%" $layer [expr {100.0 * $length / $total}]]
        }
    }
    set crossing {}
    dict for {layer length} $::over {
        if {$length > 0} {
            lappend crossing [format "%s %.1f um" $layer [microns $length]]
        }
    }
    if {![llength $crossing]} {
        set crossing none
    }
    puts [format "%-36s %5d nets %9.0f um   %s; over partitions: %s" $label [llength $nets] [microns $total] [join $shares ", "] [join $crossing ", "]]
}

# centre and extent of a group of cells or pins, in microns
proc extent {boxes} {
    set x {}
    set y {}
    foreach box $boxes {
        lappend x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $x]
    list [microns [expr {[tcl::mathop::+ {*}$x] / $count}]] [microns [expr {[tcl::mathop::+ {*}$y] / $count}]] \
        [microns [tcl::mathfunc::min {*}$x]] [microns [tcl::mathfunc::min {*}$y]] \
        [microns [tcl::mathfunc::max {*}$x]] [microns [tcl::mathfunc::max {*}$y]]
}

proc place {label boxes} {
    lassign [extent $boxes] x y left bottom right top
    puts [format "%-36s centre (%6.1f, %6.1f)  spans x %6.1f to %6.1f, y %6.1f to %6.1f" $label $x $y $left $right $bottom $top]
    list $x $y
}

proc cell_boxes {insts} {
    lmap inst $insts { $inst getBBox }
}

proc pin_boxes {partition pattern} {
    set boxes {}
    foreach iterm [[$::block findInst $partition] getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            lappend boxes [$iterm getBBox]
        }
    }
    return $boxes
}

proc port_boxes {patterns} {
    set boxes {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend boxes [$bterm getBBox]
            }
        }
    }
    return $boxes
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc partition_pins_of {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# layers
set fill_pin [registers {u_fill_tracker.beat_data*}]
lappend fill_pin {*}[registers u_fill_tracker.pin_*]
set fill_stations [registers {u_*_fill.*}]
set query_source [registers {u_query_buffer.rdata*}]
set query_stations [registers {u_*_query.*}]
set command_stations {}
foreach inst [registers {u_*_command.*}] {
    if {![string match *partition_reset* [$inst getName]]} {
        lappend command_stations $inst
    }
}
set result_stations [registers {u_*_result.*}]
set reset_stations [registers {u_*_command.partition_reset*}]
set reset_pipeline [registers {reset_*}]

puts "layers of each bus leg (routed length by layer)"
leg "fill, pins to pin registers" [forward [port_nets {fill_valid fill_last fill_data*}]]
leg "fill, pin registers to stations" [forward [output_nets $fill_pin]]
leg "fill, stations to partitions" [forward [output_nets $fill_stations]]
leg "credit, credit register to pin" [backward [port_nets fill_credit]]
leg "query, buffer register to stations" [forward [output_nets $query_source]]
leg "query, stations to partitions" [forward [output_nets $query_stations]]
leg "command, sequencer to stations" [backward [input_nets $command_stations]]
leg "command, stations to partitions" [forward [output_nets $command_stations]]
leg "partial, partitions to stations" [forward [partition_nets prt_*]]
leg "partial, stations to combine" [forward [output_nets $result_stations]]
leg "reset, pin to synchronizer" [forward [port_nets core_rst_n]]
leg "reset, pipeline to stations" [forward [output_nets $reset_pipeline]]
leg "reset, stations to partitions" [forward [output_nets $reset_stations]]

# route: where the registers of each bus sit against the partitions' pins
puts ""
puts "placement (um)"
foreach partition $partitions {
    set box [[$block findInst $partition] getBBox]
    puts [format "%-36s x %6.1f to %6.1f, y %6.1f to %6.1f" $partition \
        [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
place "fill pins" [port_boxes {fill_valid fill_last fill_data*}]
place "fill pin registers" [cell_boxes $fill_pin]
place "query buffer output register" [cell_boxes $query_source]
place "combine input registers" [cell_boxes [registers {u_combine.input_*}]]
place "reset synchronizer" [cell_boxes [registers {u_core_reset_sync.*}]]

# distance from each station register to the partition pins that it drives,
# or that drive it
foreach {row pair} {south {u_part0 u_part2} north {u_part1 u_part3}} {
    foreach {bus station_name} {fill fill query query command command partial result} {
        set station [registers u_${row}_$station_name.*]
        if {$bus eq "command"} {
            set station [lsearch -all -inline -not $station *partition_reset*]
        }
        place "$row $bus station" [cell_boxes $station]
        foreach partition $pair {
            set distances {}
            foreach register $station {
                if {$bus eq "partial"} {
                    set nets [backward [input_nets [list $register]]]
                } else {
                    set nets [forward [output_nets [list $register]]]
                }
                foreach iterm [partition_pins_of $nets] {
                    if {[[$iterm getInst] getName] eq $partition} {
                        lappend distances [microns [distance [centre [$register getBBox]] [centre [$iterm getBBox]]]]
                    }
                }
            }
            if {![llength $distances]} {
                error "no path from the $row $bus station to $partition"
            }
            puts [format "  to %-31s %4d pins, register to pin %5.1f um on average, %5.1f um at most" \
                "$partition" [llength $distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
        }
    }
}
