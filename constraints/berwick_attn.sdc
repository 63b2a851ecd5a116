source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    set core_period 10000.0
    set bus_period 10000.0
} else {
    set core_period 740.7
    set bus_period 2000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan enable
if {$mode eq "shift"} {
    # shift mode: the chains shift on every edge
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # functional mode: scan flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the query buffer has a typical view only
set memories [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Every path between core_clk and hclk runs through a request and acknowledge
# handshake behind synchronizers, so it only needs to settle within one core
# period. The bound replaces the clock relation, and hold between the
# unrelated clocks is meaningless.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# scan chains 0 to 18 shift on core_clk, chain 19 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}

set stream_inputs {fill_valid fill_last fill_data* query_valid query_last query_data* result_ready}
set stream_outputs {fill_credit query_ready result_valid result_last result_data*}
set bus_inputs {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}
set bus_outputs {ahb_hreadyout ahb_hresp ahb_hrdata*}

# core_rst_n asserts asynchronously in either mode: it clears the reset
# synchronizers and forces the stream handshakes low at once, so its paths
# are bounded by one core period instead of a clock edge.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

if {$mode eq "shift"} {
    # shift mode: every port within 30% of the shift period
    set core_inputs [get_ports [concat $stream_inputs scan_en $core_scan_in]]
    set_input_delay {*}$core_outside -max 3000 $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set core_outputs [get_ports [concat $stream_outputs $core_scan_out]]
    set_output_delay {*}$core_outside -max 3000 $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs
    set bus_inputs [get_ports [concat $bus_inputs {scan_in[19]}]]
    set_input_delay {*}$bus_outside -max 3000 $bus_inputs
    set_input_delay {*}$bus_outside -min 0 $bus_inputs
    set bus_outputs [get_ports [concat $bus_outputs {scan_out[19]}]]
    set_output_delay {*}$bus_outside -max 3000 $bus_outputs
    set_output_delay {*}$bus_outside -min 0 $bus_outputs
} else {
    # fill, query and result streams
    set_input_delay {*}$core_outside -max 300 [get_ports $stream_inputs]
    set_input_delay {*}$core_outside -min 0 [get_ports $stream_inputs]
    set_output_delay {*}$core_outside -max 335 [get_ports $stream_outputs]
    set_output_delay {*}$core_outside -min 0 [get_ports $stream_outputs]

    # ahb-lite subordinate, its reset included
    set_input_delay {*}$bus_outside -max 900 [get_ports $bus_inputs]
    set_input_delay {*}$bus_outside -min 0 [get_ports $bus_inputs]
    set_output_delay {*}$bus_outside -max 900 [get_ports $bus_outputs]
    set_output_delay {*}$bus_outside -min 0 [get_ports $bus_outputs]

    # The chains' ends carry nothing in functional mode, yet paths run from
    # them to the first scan flop and from the last, through the partitions
    # and across the die: they get a tenth of their clock's period.
    set_input_delay {*}$core_outside -max 74 [get_ports $core_scan_in]
    set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
    set_output_delay {*}$core_outside -max 74 [get_ports $core_scan_out]
    set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
    set_input_delay {*}$bus_outside -max 200 [get_ports {scan_in[19]}]
    set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[19]}]
    set_output_delay {*}$bus_outside -max 200 [get_ports {scan_out[19]}]
    set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[19]}]
}

# Flow only: the top's layout sets INPUT_HOLD_MARGIN. The flow times the
# stream inputs from the mean clock arrival over the top's own registers and
# the partitions' clock pins. Read flat, as the chip is read once the
# partitions are in it, the mean counts every partition register too, and
# wherever the partitions' registers lie apart from the top's, the flat mean
# moves with them and takes from the hold of each stream input. With the
# partitions of the record "Hold repair of missed ends only" it lay 12.5 ps
# earlier at FF (flat FF hold -6.5 ps from fill_data to the pin registers),
# and the margin was 16 ps. The tree's balance now brings the partitions'
# registers to the top's own whether they come early or late (record
# "Release 1.4: the partitions' clock balance"), and the margin keeps a few
# ps for what flat timing reads apart at FF. Each ps of it pads the
# stream inputs with hold delay that costs about two and a half at SS, where
# the budgets leave those inputs little. Sign-off and flat timing read the
# budgets as above.
if {[info exists ::env(INPUT_HOLD_MARGIN)]} {
    set_input_delay {*}$core_outside -min [expr {-$::env(INPUT_HOLD_MARGIN)}] [get_ports $stream_inputs]
}
