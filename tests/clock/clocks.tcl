set level $::env(LEVEL)
set corner $::env(CORNER)
set results $::env(RESULTS)
set report $::env(REPORT)
set partitions {u_part0 u_part1 u_part2 u_part3}

# The partition's spine budgets (296 ps each way against its mean clock
# arrival) leave 30 ps of skew between its port registers and the spine's, so
# a port register's clock may lie at most 30 ps from the mean, and at the top
# a register facing a partition at most 30 ps from that partition's own.
set margin 30.0

proc fail {message} {
    puts "clocks $::level $::corner: FAIL, $message"
    exit 1
}

if {$level ni {attn_part berwick_attn}} {
    fail "level $level is neither attn_part nor berwick_attn"
}
set flavours {slow SS fast FF}
if {![dict exists $flavours $corner]} {
    fail "corner $corner is neither slow nor fast"
}
set flavour [dict get $flavours $corner]

# libraries as the level's flow configuration lists them
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach threshold {R L SL} {
    dict for {group version} $groups {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${threshold}VT_${flavour}_nldm_$version
    }
}
if {$level eq "attn_part"} {
    set memories {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
} else {
    set memories {fakeram7_64x256}
}
foreach memory $memories {
    lappend libraries $lib_dir/$memory.lib
}
if {$level eq "berwick_attn"} {
    set view $::env(PART_VIEWS)/attn_part_$corner.lib
    lappend libraries $view
}

set inputs [concat $libraries [list $results/6_final.odb $results/6_final.spef $::env(SDC)]]
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

set_thread_count 4
foreach library $libraries {
    read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set summary [open $report w]
proc note {line} {
    puts $line
    puts $::summary $line
}
set ::failures 0
proc judge {condition line} {
    if {$condition} {
        note "$line  pass"
    } else {
        note "$line  FAIL"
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
        fail "flow/$::level/config.mk sets no $name"
    }
    string trim $value
}

note "clocks and utilization of $level, mode func, corner $corner ($flavour)"
note "database $results/6_final.odb"

# Utilization. Fill and decap cells only fill the rows' gaps and are left
# out; taps count as cells.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= $macro_area || $cells == 0} {
    fail "no core area or no cells to measure"
}
set standard [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

note ""
note [format "core %.1f um2, macros %.1f um2, %d cells of %.1f um2" $core_area $macro_area $cells $cell_area]
set density [expr {100.0 * [setting PLACE_DENSITY]}]
judge [expr {$standard <= $density}] [format "%-44s %6.1f%%  at most %.0f%%" \
    "cells over the core less macros" $standard $density]
if {$level eq "attn_part"} {
    # The partition was sized at 63% from its first synthesis and later steps
    # only add cells, so a routed figure under the floorplan check's lower
    # end means lost logic or a grown core. Crowding is held by the figure
    # above, against the placement density.
    judge [expr {$whole >= 59.0}] [format "%-44s %6.1f%%  at least 59%%" \
        "cells and macros over the core" $whole]
} else {
    note [format "%-44s %6.1f%%" "cells and macros over the core" $whole]
}

# clock arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e9 || abs($early) > 1e9} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    expr {($late + $early) / 2}
}

# Registers of each clock by instance, with their clock pins. Memories,
# clock gates and the partitions are not tree sinks here.
set registers {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} continue
        if {[get_property $inst is_clock_gate] || [get_property $inst is_memory]} continue
        dict set registers $name [get_full_name $inst] $pin
    }
}
if {![dict exists $registers core_clk]} {
    fail "no register on core_clk"
}

# how the search treats an instance: register, logic, or a stop
set ::kinds {}
proc kind {inst} {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $::kinds $cell]} {
        return [dict get $::kinds $cell]
    }
    if {[[[$::block findInst $name] getMaster] isBlock]
        || [get_property $inst is_clock_gate] || [get_property $inst is_memory]} {
        set kind stop
    } elseif {[get_property $inst is_sequential]} {
        set kind register
    } else {
        set kind logic
    }
    dict set ::kinds $cell $kind
    return $kind
}

# registers whose D the nets reach through logic alone
proc registers_after {nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_property $pin instance]
            switch [kind $inst] {
                register {
                    if {[get_name $pin] eq "D"} {
                        dict set found [get_full_name $inst] 1
                    }
                }
                logic {
                    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                        set next [get_nets -quiet -of_objects $output]
                        if {$next ne ""} {
                            lappend nets $next
                        }
                    }
                }
            }
        }
    }
    dict keys $found
}

# registers whose Q drives the nets through logic alone
proc registers_before {nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_property $pin instance]
            switch [kind $inst] {
                register {
                    if {[get_name $pin] in {Q QN}} {
                        dict set found [get_full_name $inst] 1
                    }
                }
                logic {
                    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                        set next [get_nets -quiet -of_objects $input]
                        if {$next ne ""} {
                            lappend nets $next
                        }
                    }
                }
            }
        }
    }
    dict keys $found
}

proc nets_of {objects} {
    set nets {}
    foreach object $objects {
        set net [get_nets -quiet -of_objects $object]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

# arrivals of those named registers that are on the clock
proc arrivals {clock names} {
    set times {}
    foreach name $names {
        if {[dict exists $::registers $clock $name]} {
            dict set times $name [arrival [dict get $::registers $clock $name]]
        }
    }
    return $times
}

proc statistics {times} {
    set values [dict values $times]
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count $low $mean $high [expr {$high - $low}]
}

proc table_row {label times} {
    if {![dict size $times]} {
        fail "no registers for \"$label\""
    }
    lassign [statistics $times] count low mean high skew
    note [format "%-34s %7d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $skew]
}

# the register farthest from a reference time: distance and name
proc farthest {times reference} {
    set worst -1.0
    set name ""
    dict for {register time} $times {
        set distance [expr {abs($time - $reference)}]
        if {$distance > $worst} {
            set worst $distance
            set name $register
        }
    }
    list $worst $name
}

# port registers of the level's own ports
set inputs [nets_of [all_inputs -no_clocks]]
set outputs [nets_of [all_outputs]]
set port_registers [lsort -unique [concat [registers_after $inputs] [registers_before $outputs]]]
foreach name $port_registers {
    set clocked 0
    foreach clock [dict keys $registers] {
        if {[dict exists $registers $clock $name]} {
            set clocked 1
        }
    }
    if {!$clocked} {
        fail "port register $name is on no clock"
    }
}

note ""
note [format "%-34s %7s %8s %8s %8s %8s" "clock arrival (ps)" "count" "min" "mean" "max" "skew"]
set means {}
foreach clock [lsort [dict keys $registers]] {
    set all [arrivals $clock [dict keys [dict get $registers $clock]]]
    table_row "$clock, all registers" $all
    dict set means $clock [lindex [statistics $all] 2]
    set ports [arrivals $clock $port_registers]
    if {[dict size $ports]} {
        table_row "$clock, port registers" $ports
        dict set port_times $clock $ports
    }
}
if {![info exists port_times] || ![dict exists $port_times core_clk]} {
    fail "no port register on core_clk"
}

note ""
if {$level eq "attn_part"} {
    set mean [dict get $means core_clk]
    lassign [farthest [dict get $port_times core_clk] $mean] worst name
    judge [expr {$worst <= $margin}] [format "%-44s %6.1f ps  at most %.0f ps  %s" \
        "port register farthest from the mean" $worst $margin $name]
}

# a one-dimensional table at x, straight beyond its ends
proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    set segment 0
    while {$segment < $last - 1 && $x > [lindex $index $segment+1]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index $segment+1]
    set y0 [lindex $values $segment]
    set y1 [lindex $values $segment+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

if {$level eq "berwick_attn"} {
    # The view gives the partition's earliest and latest register as clock
    # tree paths against the slew at its clock pin. Their midpoint stands
    # for the mean that the partition's budgets count from.
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        fail "$view has no pin core_clk"
    }
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text $start]
        set next [string first "pin(" $text [expr {$start + 1}]]
        if {$at < 0 || ($next >= 0 && $next < $at)} {
            fail "$view has no $type on core_clk"
        }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            fail "$view has no rise table for $type"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            fail "$view has no template $template"
        }
        dict set tables $type [list [split $index ,] [split $values ,]]
    }

    note [format "%-34s %7s %8s %8s %8s %8s %8s %8s" \
        "registers facing a partition (ps)" "count" "min" "mean" "max" "pin" "inside" "farthest"]
    foreach partition $partitions {
        set clock_pin [get_pins -quiet $partition/core_clk]
        if {$clock_pin eq ""} {
            fail "$partition has no core_clk pin"
        }
        set slew [get_property $clock_pin slew_max_rise]
        if {![string is double -strict $slew]} {
            fail "no clock slew at $partition/core_clk"
        }
        set inside 0.0
        foreach type {min_clock_tree_path max_clock_tree_path} {
            lassign [dict get $tables $type] index values
            set inside [expr {$inside + [interpolate $index $values $slew] / 2}]
        }
        set insertion [expr {[arrival $clock_pin] + $inside}]

        set facing [concat \
            [registers_after [nets_of [get_pins $partition/* -filter "direction == output"]]] \
            [registers_before [nets_of [get_pins $partition/* -filter "direction == input"]]]]
        set facing [lsort -unique $facing]
        if {![llength $facing]} {
            fail "no top register faces $partition"
        }
        foreach name $facing {
            if {![dict exists $registers core_clk $name]} {
                fail "$name faces $partition but is not on core_clk"
            }
        }
        set times [arrivals core_clk $facing]
        lassign [statistics $times] count low mean high
        lassign [farthest $times $insertion] worst name
        judge [expr {$worst <= $margin}] [format "%-34s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  at most %.0f  %s" \
            $partition $count $low $mean $high [arrival $clock_pin] $inside $worst $margin $name]
    }
}
# Park gate budget. Its enable is launched by the pin registers and
# captured near the root one period later, so the tree below the gate is held
# to 550 ps at SS, and the pin registers ahead of the gate are balanced to the
# registers that they feed.
if {$level eq "berwick_attn"} {
    set insertion_limit 550.0
    set all [arrivals core_clk [dict keys [dict get $registers core_clk]]]
    lassign [statistics $all] count low mean high
    if {$corner eq "slow"} {
        judge [expr {$high <= $insertion_limit}] [format "%-44s %6.1f ps  at most %.0f ps" \
            "latest register on core_clk" $high $insertion_limit]
    }
    set pins [registers_after [nets_of [get_ports -quiet {fill_* query_*} -filter "direction == input"]]]
    if {![llength $pins]} {
        fail "no pin register after fill_* and query_*"
    }
    set times [arrivals core_clk $pins]
    if {[dict size $times] != [llength $pins]} {
        fail "a pin register is not on core_clk"
    }
    table_row "core_clk, fill and query pin registers" $times
    lassign [farthest $times $mean] worst name
    judge [expr {$worst <= $margin}] [format "%-44s %6.1f ps  at most %.0f ps  %s" \
        "pin register farthest from the mean" $worst $margin $name]
}

close $summary

if {$::failures} {
    puts "clocks $level $corner: FAIL, bounds broken: $::failures"
    exit 1
}
puts "clocks $level $corner: PASS"
