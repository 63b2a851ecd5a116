# A partition's registers lie a whole partition tree below its clock pin.
# The tree builder takes the pin for a sink of its own and balances it only
# within its skew limit, so the partitions' registers can come out earlier or
# later than the top's own registers. This step brings each partition's
# registers, the pin's arrival plus the insertion behind it, and the mean
# arrival of the top's registers together:
# - where the partitions are late on average, the top's registers come later
#   as a whole, by resized buffers in the chains that end each branch of the
#   tree off the partitions' path;
# - a partition that is early gets a chain of buffers ahead of its pin.
#
# Two readings judge the balance, and they take the insertion apart:
# - flat timing counts the port budgets from the mean over every register,
#   so it takes the registers' mean insertion, which the partition's
#   abstract writes beside each timing view (the .insertion files);
# - the project's clock check holds the top's registers that face a
#   partition within 30 ps of the pin's arrival plus the midpoint of the
#   view's earliest and latest tree path, as the port budgets assume.
# The midpoint lies above the mean (in release 1.3 by 3.6 ps at SS and
# 11.5 ps at FF). On release 1.4's placement a balance on the mean left two
# partitions' facing registers 30.7 and 30.9 ps from their insertion at FF,
# and one on the midpoint four partitions' 31.6 to 32.9 ps at SS. The
# balance therefore takes the insertion halfway between the two.
#
# The session holds the slow and the fast corner, and a pin's early and late
# arrivals are then the fast corner's early and the slow corner's late. The
# balance is struck on the mean of the two corners.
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

# the mean insertion that the partition's abstract wrote beside a view:
# {mean slew}, in ps
proc insertion_of {view} {
    set name [file rootname $view].insertion
    if {![file readable $name]} {
        error "partition balance: no mean insertion $name beside the view"
    }
    set file [open $name]
    set text [read $file]
    close $file
    if {![regexp -line {^mean ([0-9.]+) slew ([0-9.]+) registers ([0-9]+)$} $text -> mean slew count]} {
        error "partition balance: $name not understood"
    }
    return [list $mean $slew]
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
proc view_midpoint {tables slew} {
    expr {([table_at [lindex $tables 0] $slew] + [table_at [lindex $tables 1] $slew]) / 2.0}
}

# the insertion behind the pin at a slew, halfway between the view's
# midpoint and the routed partition's mean, which is moved by the view's
# midpoint from the slew at which it was taken
proc inside {tables insertion slew} {
    lassign $insertion mean at
    set midpoint [view_midpoint $tables $slew]
    expr {($midpoint + $mean + $midpoint - [view_midpoint $tables $at]) / 2.0}
}

proc midpoint {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# the partition's registers, by its clock pin: the pin's arrival plus the
# view's insertion, each corner at its own slew
proc partition_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set slow [inside $::slow_tables $::slow_insertion [get_property $pin slew_max_rise]]
    set fast [inside $::fast_tables $::fast_insertion [get_property $pin slew_min_rise]]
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
    set ::slow_insertion [insertion_of [view_of SLOW_LIB_FILES]]
    set ::fast_insertion [insertion_of [view_of FAST_LIB_FILES]]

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
    foreach partition $partitions {
        puts [format "partition balance: %s at %.1f ps after the tree, against the top's mean of %.1f ps" \
            [$partition getName] [partition_arrival [$partition findITerm core_clk]] $target]
    }

    # Late partitions. Larger or smaller buffers on the branch that clocks
    # partitions alone brought them no earlier in release 1.3's tree, whose
    # builder had sized that branch for speed, so the top's own registers
    # are brought to the partitions instead. The branches that leave the
    # partitions' path from the root carry every top register; the tree
    # builder ends each in a chain of buffers that balances it. Each such
    # chain has its buffers resized, one at a time, until the mean of its
    # registers has moved by the partitions' lateness, so that the top's
    # registers keep their skew among themselves and only come later as a
    # whole.
    set late [expr {([tcl::mathop::+ {*}[lmap partition $partitions {
        partition_arrival [$partition findITerm core_clk]}]] / [llength $partitions]) - $target}]
    if {$late > 0} {
        # the nets and cells on the partitions' paths to the root
        set path_nets {}
        set path_insts {}
        foreach partition $partitions {
            set iterm [$partition findITerm core_clk]
            while {$iterm ne "NULL"} {
                set net [$iterm getNet]
                if {[lsearch -exact $path_nets $net] < 0} {
                    lappend path_nets $net
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {[lsearch -exact $path_insts $inst] < 0} {
                    lappend path_insts $inst
                }
                set iterm [$inst findITerm A]
                if {$iterm eq "NULL"} {
                    set iterm [$inst findITerm CLK]
                }
            }
        }
        # each branch off that path: its first cell, and its chain of
        # single-fanout buffers from there
        set branches {}
        foreach net $path_nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[lsearch -exact $path_insts $inst] >= 0 || [[$inst getMaster] isBlock]} continue
                set chain {}
                while {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend chain $inst
                    set loads {}
                    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                        if {[$iterm isInputSignal]} {
                            lappend loads $iterm
                        }
                    }
                    if {[llength $loads] != 1} break
                    set inst [[lindex $loads 0] getInst]
                }
                dict set branches [$load getName] $chain
            }
        }
        # each top register by the branch that clocks it
        set branch_of_net {}
        foreach net $path_nets {
            foreach load [$net getITerms] {
                if {[dict exists $branches [$load getName]]} {
                    dict set branch_of_net [[$load getInst] getName] [$load getName]
                }
            }
        }
        set ::branch_registers {}
        foreach pin $::top_registers {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            set seen {}
            set branch ""
            while {$branch eq ""} {
                set iterm [$inst findITerm CLK]
                if {$iterm eq "NULL"} {
                    set iterm [$inst findITerm A]
                }
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} break
                set upper [$driver getInst]
                if {[dict exists $branch_of_net [$inst getName]] && [lsearch -exact $path_insts $upper] >= 0} {
                    set branch [dict get $branch_of_net [$inst getName]]
                    break
                }
                set inst $upper
            }
            if {$branch ne ""} {
                dict lappend ::branch_registers $branch $pin
            }
        }
        proc branch_mean {branch} {
            set sum 0.0
            set pins [dict get $::branch_registers $branch]
            foreach pin $pins {
                set sum [expr {$sum + [midpoint $pin]}]
            }
            expr {$sum / [llength $pins]}
        }
        set sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
            BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
        dict for {branch chain} $branches {
            if {![dict exists $::branch_registers $branch]} continue
            set count [llength [dict get $::branch_registers $branch]]
            set start [branch_mean $branch]
            set aim [expr {$start + $late}]
            # one resize at a time, the one that brings the branch nearest its aim
            for {set round 0} {$round < 8} {incr round} {
                set gap [expr {abs([branch_mean $branch] - $aim)}]
                set best ""
                foreach inst $chain {
                    set master [[$inst getMaster] getName]
                    foreach size $sizes {
                        if {$size eq $master} continue
                        $inst swapMaster [[ord::get_db] findMaster $size]
                        estimate_parasitics -placement
                        set trial [expr {abs([branch_mean $branch] - $aim)}]
                        if {$trial < $gap - 0.1} {
                            set best [list $inst $size]
                            set gap $trial
                        }
                    }
                    $inst swapMaster [[ord::get_db] findMaster $master]
                }
                estimate_parasitics -placement
                if {$best eq ""} break
                lassign $best inst size
                puts "partition balance: [$inst getName] from [[$inst getMaster] getName] to $size"
                $inst swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
            }
            puts [format "partition balance: %d top registers behind %s from %.1f ps to %.1f ps, against %.1f ps" \
                $count $branch $start [branch_mean $branch] $aim]
        }
        set unplaced [expr {[llength $::top_registers] - [tcl::mathop::+ {*}[lmap {branch pins} $::branch_registers {llength $pins}]]}]
        puts "partition balance: $unplaced top registers on no branch off the partitions' path"
        set target [top_mean]
    }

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
