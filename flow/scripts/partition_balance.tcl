# A partition's registers lie a whole partition tree below its clock pin:
# its timing view gives that tree as the earliest and latest clock tree path
# against the slew at the pin. The tree builder takes the pin for a sink of
# its own and does not count that insertion in full, so the partitions'
# registers come out earlier than the spine registers that face them. A chain
# of buffers ahead of each partition's clock pin brings the pin's arrival
# plus the midpoint of the view's insertion to the mean arrival of the top's
# registers.
#
# The session holds the slow and the fast corner, and a pin's early and late
# arrivals are then the fast corner's early and the slow corner's late. The
# balance is struck on the mean of the two corners: with the view's midpoint
# taken at each corner's own slew, a stage moves both corners, and the slow
# corner by about half as much again as the fast one.
set block [ord::get_db_block]

# the partition's view of one corner, from the corner's library list
proc view_of {variable} {
    foreach file $::env($variable) {
        if {[string match */attn_part_*.lib $file]} {
            return $file
        }
    }
    error "partition balance: $variable lists no partition view"
}

# the view's earliest and latest clock tree path on core_clk: {index values} each
proc insertion_tables {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        error "partition balance: $view has no pin core_clk"
    }
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text $start]
        set next [string first "pin(" $text [expr {$start + 1}]]
        if {$at < 0 || ($next >= 0 && $next < $at)} {
            error "partition balance: $view has no $type on core_clk"
        }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "partition balance: $view has no rise table for $type"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "partition balance: $view has no template $template"
        }
        lappend tables [list [split $index ,] [split $values ,]]
    }
    return $tables
}

# a one-dimensional table at x, straight beyond its ends
proc table_at {table x} {
    lassign $table index values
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

# the midpoint of a view's insertion at a slew
proc inside {tables slew} {
    expr {([table_at [lindex $tables 0] $slew] + [table_at [lindex $tables 1] $slew]) / 2.0}
}

proc midpoint {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# the partition's registers, by its clock pin: the pin's arrival plus the
# view's insertion, each corner at its own slew
proc partition_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set slow [inside $::slow_tables [get_property $pin slew_max_rise]]
    set fast [inside $::fast_tables [get_property $pin slew_min_rise]]
    expr {[midpoint $pin] + ($slow + $fast) / 2.0}
}

proc top_mean {} {
    set sum 0.0
    foreach pin $::top_registers {
        set sum [expr {$sum + [midpoint $pin]}]
    }
    expr {$sum / [llength $::top_registers]}
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "attn_part"} {
        lappend partitions $inst
    }
}

if {[llength $partitions]} {
    set ::slow_tables [insertion_tables [view_of SLOW_LIB_FILES]]
    set ::fast_tables [insertion_tables [view_of FAST_LIB_FILES]]

    # the top's own registers on core_clk; not the partitions, memories or gates
    set ::top_registers {}
    foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} continue
        if {[get_property $inst is_clock_gate] || [get_property $inst is_memory]} continue
        lappend ::top_registers $pin
    }
    if {![llength $::top_registers]} {
        error "partition balance: no top register on core_clk"
    }

    estimate_parasitics -placement
    set target [top_mean]
    set stage_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
    set dbu [$block getDbUnitsPerMicron]
    foreach partition $partitions {
        set name [$partition getName]
        set clock_pin [$partition findITerm core_clk]
        set root_net [$clock_pin getNet]
        set start [partition_arrival $clock_pin]

        # the chain stands in the spine beside the pin
        set box [$clock_pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set outward [expr {$pin_x > [[$partition getBBox] xCenter] ? 1 : -1}]

        # one stage at a time ahead of the pin, until the gap is under half a stage
        set driven $clock_pin
        set now $start
        set stage 0
        while {$target - $now > 0 && $stage < 8} {
            incr stage
            set buffer [odb::dbInst_create $block $stage_master clkbuf_${name}_$stage]
            set link [odb::dbNet_create $block clknet_${name}_$stage]
            $link setSigType CLOCK
            $driven disconnect
            $driven connect $link
            [$buffer findITerm Y] connect $link
            [$buffer findITerm A] connect $root_net
            $buffer setLocation [expr {$pin_x + $outward * $stage * 2 * $dbu}] $pin_y
            $buffer setPlacementStatus PLACED
            set driven [$buffer findITerm A]
            set before $now
            estimate_parasitics -placement
            set now [partition_arrival $clock_pin]
            if {$now - $target > $target - $before} {
                # one stage too many: take it back
                $driven disconnect
                foreach iterm [$link getITerms] {
                    if {[$iterm getInst] ne $buffer} {
                        $iterm disconnect
                        $iterm connect $root_net
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $link
                incr stage -1
                estimate_parasitics -placement
                set now [partition_arrival $clock_pin]
                break
            }
        }
        puts [format "partition balance: %s from %.1f ps to %.1f ps by %d stages, against the top's mean of %.1f ps" \
            $name $start $now $stage $target]
    }
}
