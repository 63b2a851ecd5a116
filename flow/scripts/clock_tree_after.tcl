# Memories onto the register tree. Each memory's clock pin gets a buffer of
# its own beside the pin, driven from the net that feeds the leaf buffer of
# the register chosen before the tree: the memory is then clocked at that
# register's level and from its clock gate, without a long wire on a register
# leaf net (a memory hung on a leaf net gave 80 ps of slew at its far end).
set block [ord::get_db_block]
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set count 0
dict for {memory register} $::memory_clocks {
    set clock_pin [[$block findInst $memory] findITerm clk]
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
        # no tree buffer of its own: back on the register's net
        $clock_pin connect $leaf
        continue
    }

    set pin [$clock_pin getBBox]
    set buffer [odb::dbInst_create $block $memory_buffer "clkbuf_memory_$count"]
    set net [odb::dbNet_create $block "clknet_memory_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
}
puts "clock tree: $count memory clock pins on buffers of their own"

source [file join [file dirname $::env(POST_CTS_TCL)] scan_restitch.tcl]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
estimate_parasitics -placement
source [file join [file dirname $::env(POST_CTS_TCL)] park_balance.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] partition_balance.tcl]

# Functional paths get the full hold margin. A scan link now joins two flops
# on one leaf, or on neighbouring leaves, and is inside the block, so it gets
# only the margin that flat timing takes from a block's own paths.
source [file join [file dirname $::env(POST_CTS_TCL)] hold_args.tcl]
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set_disable_timing -from CLK -to SI $scan_flops
repair_timing_helper {*}$::hold_args
unset_disable_timing -from CLK -to SI $scan_flops
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) {*}$::hold_args -verbose
detailed_placement
check_placement -verbose
