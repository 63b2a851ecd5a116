# memories onto the register tree
set block [ord::get_db_block]
dict for {memory register} $::memory_clocks {
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    [[$block findInst $memory] findITerm clk] connect $leaf
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
