set level $::env(LEVEL)
set result $::env(RESULT)
set activities $::env(ACTIVITIES)
file delete -force $result

proc fail {message} {
    puts "power $::level: FAIL, $message"
    exit 1
}

set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
if {$level eq "berwick_attn"} {
    lappend inputs $::env(PARTITION_LIB)
}
if {[llength $activities] == 0 || [llength $activities] % 4} {
    fail "activities are not given as window, instance, scope and file"
}
foreach {window instance scope file} $activities {
    lappend inputs $file
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# typical corner: three thresholds, the memories' only view
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach threshold {R L SL} {
    dict for {group version} $groups {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${threshold}VT_TT_nldm_$version
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$memory.lib
}

# the top sees each partition through its typical view
if {$level eq "berwick_attn"} {
    read_liberty $::env(PARTITION_LIB)
}
read_verilog $::env(NETLIST)
link_design -no_black_boxes $level
read_spef $::env(SPEF)

# functional mode with the built tree
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Groups for the idle split. The clock tree is its buffers and gates. The
# always-on group is every register on core_clk that the tree reaches
# without passing the park gate, and the hclk domain every register on hclk.
proc clock_cell {inst} {
    expr {[get_property $inst is_clock_gate]
        || [string match clkbuf_* [get_full_name $inst]] || [string match clkload* [get_full_name $inst]]}
}
proc registers_below {net stop} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {[get_full_name $inst] eq $stop} continue
            if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
                dict set found [get_full_name $inst] 1
            } elseif {[string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    dict keys $found
}
set clock_cells {}
foreach cell [get_cells *] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]] && [clock_cell $cell]} {
        lappend clock_cells $cell
    }
}
set always_on {}
if {$level eq "berwick_attn"} {
    if {[get_cells -quiet u_park_gate.u_icg] eq ""} {
        fail "no park gate u_park_gate.u_icg"
    }
    foreach name [registers_below [get_nets core_clk] u_park_gate.u_icg] {
        lappend always_on [get_cells $name]
    }
}
set hclk_registers {}
if {[get_ports -quiet hclk] ne ""} {
    foreach name [registers_below [get_nets hclk] ""] {
        lappend hclk_registers [get_cells $name]
    }
}
puts "power $level: [llength $clock_cells] clock tree cells, [llength $always_on] always-on registers, [llength $hclk_registers] hclk registers"

proc group_power {cells scene index} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] $index]}]
    }
    return $sum
}

set lines {}
foreach {window instance scope file} $activities {
    # Activities are read after the clocks, because the reader scales each
    # toggle count by the shortest clock period. Every file of a level lists
    # the same pins, so each reading replaces the one before.
    read_saif -scope $scope $file
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]} {
        fail "no count of annotated pins for $file"
    }
    set listed 0
    set text [open $file]
    while {[gets $text line] >= 0} {
        if {[string match "(* (T0 *" $line]} {
            incr listed
        }
    }
    close $text
    if {$annotated != $listed} {
        fail "$annotated pins annotated, $file lists $listed"
    }

    # Standard cells are the kit's three thresholds. The design's total less
    # the few other instances (memories, and partitions at the top) is their
    # sum, and far quicker than adding up every cell.
    set scene [sta::cmd_scene]
    set total [lindex [sta::design_power $scene] 3]
    set cells 0
    foreach cell [get_cells *] {
        if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
            incr cells
            continue
        }
        set total [expr {$total - [lindex [sta::instance_power $cell $scene] 3]}]
    }
    if {![string is double -strict $total] || $cells == 0} {
        fail "no standard-cell power for $instance in $window"
    }

    # dynamic power of the groups, and leakage of every standard cell
    set clock_power [group_power $clock_cells $scene 3]
    set clock_power [expr {$clock_power - [group_power $clock_cells $scene 2]}]
    set always_on_power [expr {[group_power $always_on $scene 3] - [group_power $always_on $scene 2]}]
    set hclk_power [expr {[group_power $hclk_registers $scene 3] - [group_power $hclk_registers $scene 2]}]
    set leakage [lindex [sta::design_power $scene] 2]
    foreach cell [get_cells *] {
        if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
            set leakage [expr {$leakage - [lindex [sta::instance_power $cell $scene] 2]}]
        }
    }

    report_power > [file rootname $result]_${instance}_$window.rpt
    lappend lines [format "%s %s %s %.6f %d %d %.6f %.6f %.6f %.6f" $level $instance $window [expr {$total * 1e3}] $cells $annotated \
        [expr {$clock_power * 1e3}] [expr {$always_on_power * 1e3}] [expr {$hclk_power * 1e3}] [expr {$leakage * 1e3}]]
    puts [format "power %s %s %s: %.3f mW in %d standard cells, %d pins annotated" \
        $level $instance $window [expr {$total * 1e3}] $cells $annotated]
}
set out [open $result w]
puts $out [join $lines \n]
close $out
