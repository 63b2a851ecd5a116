set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set part_results $::env(PART_RESULTS)
set top_results $::env(TOP_RESULTS)
set known_file $::env(KNOWN)
set report $::env(TIMING_DIR)/flat_${mode}_$corner
set partitions {u_part0 u_part1 u_part2 u_part3}

proc fail {message} {
    puts "flat timing $::mode $::corner: FAIL, $message"
    exit 1
}

proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
}
set flavours {slow SS fast FF}
if {![dict exists $flavours $corner]} {
    fail "corner $corner is neither slow nor fast"
}
set flavour [dict get $flavours $corner]

set inputs [list $part_results/6_final.v $part_results/6_final.spef \
    $top_results/6_final.v $top_results/6_final.spef $::env(TOP_SDC) $known_file]
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Negative slack fails unless a known item names its endpoint, at or above
# the item's floor. An item is: mode corner check floor endpoint reason.
set items {}
set file [open $known_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(setup|hold)\s+(-?[0-9.]+)\s+(\S+)\s+(\S.*)$} $line -> item_mode item_corner check floor endpoint reason]} {
        fail "known item not understood: $line"
    }
    lappend items [list $item_mode $item_corner $check $floor $endpoint]
}
close $file

# libraries: three thresholds at the corner; the memories have a typical view only
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach threshold {R L SL} {
    dict for {group version} $groups {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${threshold}VT_${flavour}_nldm_$version
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$memory.lib
}

# both levels' netlists, the partitions flat in the top
read_verilog $part_results/6_final.v
read_verilog $top_results/6_final.v
link_design -no_black_boxes berwick_attn
foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
        fail "$partition did not link to the partition's netlist"
    }
}

# parasitics: the top's, then the partition's for each instance
read_spef $top_results/6_final.spef
foreach partition $partitions {
    read_spef -path $partition $part_results/6_final.spef
}

# Only nets without a load may lack parasitics: the extractor writes no wire
# for an unused adder carry or memory output bit.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
            lappend missing $name
        }
    } elseif {[get_ports -quiet $name] ne ""} {
        lappend missing $name
    } else {
        fail "parasitic report names $name, which is not in the design"
    }
}
if {[llength $missing]} {
    fail "[llength $missing] driven nets have no parasitics, first [lindex $missing 0]"
}
puts "parasitics: every driven net annotated, $unannotated drivers without a load"

# the top's constraints, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The top's SDC derates only its own memory. The partitions' memories get
# the 10% of the partition's SDC, since they too have a typical view only.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# The analyzer propagates no clock through a clock gate whose test enable
# is held at 1, so in shift mode every register behind a gate would go
# untimed. The gates' test enables are held at 0 instead, which lets the
# clock through as an unknown enable does; the flops keep scan_en at 1.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

set summary [open $report.txt w]
proc note {line} {
    puts $line
    puts $::summary $line
}

# a register's clock arrival, midway between early and late; empty if none
proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e9 || abs($early) > 1e9} {
        return ""
    }
    expr {($late + $early) / 2}
}

note "flat timing, mode $mode, corner $corner ($flavour)"

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        fail "no slack figure ($value)"
    }
}

# every register must see its clock
set registers [all_registers -edge_triggered -clock_pins]
set unclocked [lmap pin $registers { if {[clock_arrival $pin] ne ""} continue; get_full_name $pin }]
if {[llength $unclocked]} {
    fail "[llength $unclocked] of [llength $registers] registers have no clock, first [lindex $unclocked 0]"
}
note "every one of [llength $registers] registers is clocked"

# Read flat, the SDC takes the mean over the partitions' registers too, which
# moves the top ports' reference away from the top's own registers.
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    set own {}
    foreach register [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match u_part* [get_full_name $register]]} {
            lappend own [clock_arrival $register]
        }
    }
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    note [format "port budgets of %s count from %s at %.1f ps, the top's own %d registers average %.1f ps" \
        $clock $pin [clock_arrival [get_pins $pin]] [llength $own] $own_mean]
}

note [format "setup  WNS %8.2f ps  TNS %10.2f ps" $setup_wns $setup_tns]
note [format "hold   WNS %8.2f ps  TNS %10.2f ps" $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 20 -format end > $report.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $report.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $report.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $report.rpt

# worst path of a selection: slack, startpoint and endpoint, or none
proc worst {delay selection} {
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    # a later search frees the path ends, so read them first
    set end [lindex $ends 0]
    set found [list [ps [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    report_checks {*}$selection -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} >> $::report.rpt
    return $found
}

proc row {label selection} {
    set found {}
    set cells {}
    foreach delay {max min} {
        set path [worst $delay $selection]
        lappend found $path
        if {[llength $path]} {
            lappend cells [lindex $path 0]
        } else {
            lappend cells none
        }
    }
    lassign $cells setup hold
    note [format "%-34s %9s %9s   %s" $label $setup $hold [join [lrange [lindex $found 0] 1 2] " to "]]
    return $found
}

# Every path that enters or leaves a partition, by port group. Each
# partition must show both directions at both checks.
note ""
note [format "%-34s %9s %9s   %s" "partition boundary" "setup" "hold" "worst setup path"]
set port_groups {
    in fill_* in qry_* in cmd_* in core_rst in scan_in*
    out prt_* out scan_out*
}
foreach partition $partitions {
    foreach direction {in out} {
        set covered($direction) {0 0}
    }
    foreach {direction pattern} $port_groups {
        set pins [get_pins -quiet $partition/$pattern]
        if {![llength $pins]} {
            fail "$partition has no pins $pattern"
        }
        set paths [row "$partition $direction $pattern" [list -through $pins]]
        set seen $covered($direction)
        foreach index {0 1} {
            if {[llength [lindex $paths $index]]} {
                lset seen $index 1
            }
        }
        set covered($direction) $seen
    }
    foreach direction {in out} {
        if {$covered($direction) ne {1 1}} {
            fail "no timed path $direction of $partition at setup and at hold"
        }
    }
}

# The long buses, leg by leg, over all four partitions. The first register
# after a pin or source is named in the bus plan.
proc cells {patterns} {
    set found [get_cells -quiet $patterns]
    if {![llength $found]} {
        fail "no cells match $patterns"
    }
    return $found
}
proc ports {patterns} {
    set found [get_ports -quiet $patterns]
    if {![llength $found]} {
        fail "no ports match $patterns"
    }
    return $found
}
proc partition_pins {pattern} {
    get_pins [lmap partition $::partitions { string cat $partition / $pattern }]
}

set fill_stations [cells {u_south_fill.* u_north_fill.*}]
set query_stations [cells {u_south_query.* u_north_query.*}]
set command_stations [cells {u_south_command.* u_north_command.*}]
set result_stations [cells {u_south_result.* u_north_result.*}]
set legs [list \
    "fill, pins to pin registers" [list -from [ports {fill_valid fill_last fill_data*}]] \
    "fill, pin registers to stations" [list -to $fill_stations] \
    "fill, stations to partitions" [list -through [partition_pins fill_*]] \
    "credit, fill_valid onward" [list -from [ports fill_valid]] \
    "credit, to fill_credit" [list -to [ports fill_credit]] \
    "query, buffer register to stations" [list -from [cells u_query_buffer.rdata*] -to $query_stations] \
    "query, stations to partitions" [list -through [partition_pins qry_*]] \
    "command, sequencer to stations" [list -to $command_stations] \
    "command, stations to partitions" [list -through [partition_pins cmd_*]] \
    "partial, partitions to stations" [list -through [partition_pins prt_*]] \
    "partial, stations to combine" [list -from $result_stations] \
    "reset, core_rst_n onward" [list -from [ports core_rst_n]] \
    "reset, pipeline to stations" [list -to [cells {reset_* u_*_command.partition_reset*}]] \
    "reset, stations to partitions" [list -through [partition_pins core_rst]] \
]
note ""
note [format "%-34s %9s %9s   %s" "bus leg" "setup" "hold" "worst setup path"]
foreach {label selection} $legs {
    set paths [row $label $selection]
    if {![llength [lindex $paths 0]] && ![llength [lindex $paths 1]]} {
        fail "no timed path on the leg \"$label\""
    }
}

note ""
set unlisted 0
set listed 0
foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [ps [$end slack]]
        if {$slack >= 0} continue
        set endpoint [get_full_name [$end pin]]
        set known 0
        foreach item $items {
            lassign $item item_mode item_corner item_check floor pattern
            if {[string match $item_mode $mode] && [string match $item_corner $corner]
                && $item_check eq $check && [string match $pattern $endpoint] && $slack >= $floor} {
                set known 1
                break
            }
        }
        if {$known} {
            incr listed
            note [format "known    %-5s %9s   %s" $check $slack $endpoint]
        } else {
            incr unlisted
            note [format "negative %-5s %9s   %s" $check $slack $endpoint]
        }
    }
}
close $summary

if {$unlisted} {
    fail "$unlisted endpoints with negative slack that no known item names ($listed known)"
}
puts "flat timing $mode $corner: PASS ($listed known endpoints with negative slack)"
