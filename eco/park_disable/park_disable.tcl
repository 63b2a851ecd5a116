source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

# the input buffer's output for a port, or the output buffer of one
proc port_buffer {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        return [$iterm getInst]
    }
    error "no buffer on $port"
}

proc new_net {name} {
    set ::changed_nets($name) 1
    return [odb::dbNet_create $::block $name]
}

# a new cell at its anchor's place, until it is placed below
proc add_cell {name master anchor connections} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        set ::changed_nets([$net getName]) 1
    }
    $inst setLocation {*}[[find_inst $anchor] getLocation]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# every load of a net to a new net, behind the cell that drives it
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $::driving_cell} {
            $iterm disconnect
            $iterm connect $to
        }
    }
    set ::changed_nets([$from getName]) 1
}

proc move_pin {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    set ::changed_nets([[$iterm getNet] getName]) 1
    $iterm disconnect
    $iterm connect $net
    set ::changed_nets([$net getName]) 1
}

# fill comes out here and goes back where no new cell stands
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
}
remove_fillers

# every start cell stays where it is
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

set added {}
array set changed_nets {}

# control register, between two flops of chain 19 on the free hclk leaf
set word {u_registers.access_word}
set hclk_leaf [pin_net {u_registers.length_written$_SDFFE_PP0P_} CLK]
set hclk_scan_enable [pin_net {u_registers.length_written$_SDFFE_PP0P_} SE]
set hclk_scan_in [pin_net {u_registers.length_written$_SDFFE_PP0P_} SI]
set write_bit [[[port_buffer {ahb_hwdata[0]}] findITerm Y] getNet]
set hresetn [[[port_buffer ahb_hresetn] findITerm Y] getNet]

set park_disable_n [new_net u_registers.park_disable_n]
set park_disable [new_net u_registers.park_disable]
set control_next [new_net u_registers.control_next]
set word_high_zero [new_net u_registers.word_high_zero]
set word_low_zero [new_net u_registers.word_low_zero]
set word_low_ones [new_net u_registers.word_low_ones]
set word_control [new_net u_registers.word_control]
set access_valid_write [new_net u_registers.access_valid_write]
set control_write_n [new_net u_registers.control_write_n]
set control_write [new_net u_registers.control_write]
set read_bit [new_net u_registers.read_bit_0]

set anchor {u_registers.length_written$_SDFFE_PP0P_}
add_cell {u_registers.park_disable$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R $anchor \
    [list CLK $hclk_leaf D $control_next SE $hclk_scan_enable SI $hclk_scan_in QN $park_disable_n]
move_pin $anchor SI $park_disable_n
add_cell eco_park_disable_inv INVx1_ASAP7_75t_R $anchor [list A $park_disable_n Y $park_disable]

# a buffer of its own drives the long wire to the synchronizer
set park_disable_far [new_net u_registers.park_disable_far]
add_cell eco_park_disable_buf BUFx4f_ASAP7_75t_R $anchor [list A $park_disable Y $park_disable_far]

# 0x018 decode, from the address and access flops' inverted outputs
add_cell eco_word_high_zero AND5x1_ASAP7_75t_R {u_registers.access_word[7]$_SDFF_PP0_} \
    [list A [pin_net "${word}\[9\]\$_SDFF_PP0_" QN] B [pin_net "${word}\[8\]\$_SDFF_PP0_" QN] \
        C [pin_net "${word}\[7\]\$_SDFF_PP0_" QN] D [pin_net "${word}\[6\]\$_SDFF_PP0_" QN] \
        E [pin_net "${word}\[5\]\$_SDFF_PP0_" QN] Y $word_high_zero]
add_cell eco_word_low_zero AND3x1_ASAP7_75t_R {u_registers.access_word[3]$_SDFF_PP0_} \
    [list A [pin_net "${word}\[4\]\$_SDFF_PP0_" QN] B [pin_net "${word}\[3\]\$_SDFF_PP0_" QN] \
        C [pin_net "${word}\[0\]\$_SDFF_PP0_" QN] Y $word_low_zero]
add_cell eco_word_low_ones NOR2x1_ASAP7_75t_R {u_registers.access_word[2]$_SDFF_PP0_} \
    [list A [pin_net "${word}\[2\]\$_SDFF_PP0_" QN] B [pin_net "${word}\[1\]\$_SDFF_PP0_" QN] Y $word_low_ones]
add_cell eco_word_control AND3x1_ASAP7_75t_R {u_registers.access_word[0]$_SDFF_PP0_} \
    [list A $word_high_zero B $word_low_zero C $word_low_ones Y $word_control]
add_cell eco_access_valid_write NOR2x1_ASAP7_75t_R {u_registers.access_valid$_SDFF_PP0_} \
    [list A [pin_net {u_registers.access_valid$_SDFF_PP0_} QN] B [pin_net {u_registers.access_write$_SDFF_PP0_} QN] \
        Y $access_valid_write]
add_cell eco_control_write_n NAND3x1_ASAP7_75t_R {u_registers.access_valid$_SDFF_PP0_} \
    [list A $word_control B $access_valid_write C [pin_net {u_registers.access_bad_size$_SDFF_PP0_} QN] \
        Y $control_write_n]
add_cell eco_control_write INVx1_ASAP7_75t_R $anchor [list A $control_write_n Y $control_write]

# next state: cleared by the bus reset, loaded from hwdata[0] on a write
add_cell eco_control_next OA221x2_ASAP7_75t_R $anchor \
    [list A1 $control_write_n A2 $write_bit B1 $control_write B2 $park_disable C $hresetn Y $control_next]

# read data bit 0, ahead of its output buffer
set read_buffer [[port_buffer {ahb_hrdata[0]}] getName]
set read_old [pin_net $read_buffer A]
add_cell eco_read_bit_0 AO21x1_ASAP7_75t_R $read_buffer \
    [list A1 $word_control A2 $park_disable B $read_old Y $read_bit]
move_pin $read_buffer A $read_bit

# synchronizer on the free core_clk leaf of the park controller, stitched
# into chain 17 between two of its always-on flops
set core_leaf [pin_net {u_park_controller.count[1]$_SDFFE_PP0P_} CLK]
set core_scan_enable [pin_net {u_park_controller.count[1]$_SDFFE_PP0P_} SE]
set core_scan_in [pin_net {u_park_controller.count[1]$_SDFFE_PP0P_} SI]
set first_n [new_net u_park_disable_sync.first_n]
set first [new_net u_park_disable_sync.first]
set synchronized_n [new_net u_park_disable_sync.q_n]
set synchronized [new_net u_park_disable_sync.q]

set anchor {u_park_controller.count[1]$_SDFFE_PP0P_}
add_cell {u_park_disable_sync.first$_DFF_P_} SDFHx1_ASAP7_75t_R $anchor \
    [list CLK $core_leaf D $park_disable_far SE $core_scan_enable SI $core_scan_in QN $first_n]
add_cell eco_sync_first_inv INVx1_ASAP7_75t_R $anchor [list A $first_n Y $first]
add_cell {u_park_disable_sync.q$_DFF_P_} SDFHx1_ASAP7_75t_R $anchor \
    [list CLK $core_leaf D $first SE $core_scan_enable SI $first_n QN $synchronized_n]
move_pin $anchor SI $synchronized_n
add_cell eco_sync_q_inv INVx1_ASAP7_75t_R $anchor [list A $synchronized_n Y $synchronized]

# Park controller: not quiet while the bit is set. _62035_ drives the quiet
# term but the status acknowledge (request high, engine quiet, no wake),
# which reaches the idle count's three flops and the open register.
set quiet_old [pin_net _62035_ Y]
set quiet [new_net u_park_controller.quiet]
set driving_cell [add_cell eco_quiet AND2x2_ASAP7_75t_R _62035_ [list A $quiet_old B $synchronized_n Y $quiet]]
move_loads $quiet_old $quiet

# Step sequencer: the bit clears the quiet count and the parked state, as
# activity and reset do. _44762_ drives that clear (reset or activity).
set clear_old [pin_net _44762_ Y]
set clear [new_net u_step_sequencer.quiet_clear]
set driving_cell [add_cell eco_quiet_clear OR2x2_ASAP7_75t_R _44762_ [list A $clear_old B $synchronized Y $clear]]
move_loads $clear_old $clear

global_connect

# Each new cell takes the free sites nearest its anchor. The legalizer
# found no place for any of them with every start cell locked, so the
# search is done here, row by row, over the sites that fill left free.
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $rows_at] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

foreach inst $added {
    lassign [$inst getLocation] anchor_x anchor_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $rows_at] {
        if {abs($y - $anchor_y) > 20 * $row_height} {
            continue
        }
        set cells [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        foreach segment [dict get $rows_at $y] {
            lassign $segment row_start row_end orient
            set gap_start $row_start
            foreach cell [concat $cells [list [list $row_end $row_end]]] {
                lassign $cell cell_start cell_end
                set gap_end [expr {min($cell_start, $row_end)}]
                set x [expr {max($gap_start, min($anchor_x, $gap_end - $width))}]
                set x [expr {$row_start + (($x - $row_start + $site_width - 1) / $site_width) * $site_width}]
                if {$x >= $gap_start && $x + $width <= $gap_end} {
                    set cost [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient]
                    }
                }
                set gap_start [expr {max($gap_start, $cell_end)}]
            }
        }
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + $width}]]
}
check_placement -verbose

foreach inst $added {
    puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
}

# wires of every net whose pins changed, routed again
set rerouted 0
foreach name [lsort [array names changed_nets]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report "rerouted $name"
    incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas on the new wires
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas

# fill back in place where it still fits, then in the gaps left
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $report "new [$inst getName] [[$inst getMaster] getName]"
}
set fill_removed 0
foreach filler $fillers {
    lassign $filler name master x y orient status
    set master [[ord::get_db] findMaster $master]
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $new_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x_end > $x0 && $y < $y1 && $y_end > $y0} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    } else {
        puts $report "fill removed $name"
        incr fill_removed
    }
}
filler_placement $::env(FILL_CELLS)

# start cells as they were
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
global_connect
check_placement -verbose

puts $report "cells added [llength $new_boxes]"
puts $report "fill removed $fill_removed"
puts $report "nets rerouted $rerouted"

# timing of the changed paths, with the flow's extraction
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set changed_pins [get_pins -of_objects [get_cells {eco_* u_park_disable_sync.* u_registers.park_disable*}]]
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -through $changed_pins -group_path_count 8 -format end \
        >> $::env(ECO_REPORT).timing
    report_checks -corner $corner -path_delay min -through $changed_pins -group_path_count 8 -format end \
        >> $::env(ECO_REPORT).timing
    report_checks -corner $corner -path_delay min_max -format end >> $::env(ECO_REPORT).timing
}

close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
