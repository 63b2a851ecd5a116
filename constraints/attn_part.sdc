source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 740.7
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

set outside [at_mean_arrival core_clk]

if {$mode eq "shift"} {
    # shift mode: every port within 30% of the shift period
    set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 3000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Spine ports. Each is registered at the top too, by a station or sequencer
    # register in the spine. A station sits between the two pins of one bit in a
    # pair, which lie one partition height and a channel apart (about 250 um), so
    # its longest leg is about 125 um along the spine and 35 um across it. At SS
    # that hop takes about 60 ps of clock to output and 80 ps of repeated wire.
    # 40% of the period (296 ps) covers it with about 30 ps of skew between the
    # spine's flops and this block's, and leaves the block 422 ps after setup
    # uncertainty for the short run from its pins to the port registers.
    set spine_inputs [get_ports {fill_* qry_* cmd_* core_rst}]
    set_input_delay {*}$outside -max 296 $spine_inputs
    set_input_delay {*}$outside -min 0 $spine_inputs

    # partial results leave from output registers at the pins
    set spine_outputs [get_ports prt_*]
    set_output_delay {*}$outside -max 296 $spine_outputs
    set_output_delay {*}$outside -min 0 $spine_outputs

    # The chains' ends carry nothing in functional mode, yet paths run from
    # them to the first scan flop and from the last, which may lie far from
    # the pins: they get a tenth of the period.
    set_input_delay {*}$outside -max 74 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 74 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
