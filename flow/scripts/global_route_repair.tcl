# The stock repair after global routing pads ends that meet the hold margin
# and gives scan links the full margin. Its helper is wrapped here: with
# HOLD_MISSED_ONLY = 1 it gets the hold arguments of hold_args.tcl, and with
# GRT_SCAN_MARGIN = 1 it repairs functional paths with the links' clock-to-SI
# arcs disabled, then the links with SCAN_HOLD_MARGIN, as after the tree and
# after routing. With both at 0 the stock repair runs as it is.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] hold_args.tcl]
set ::grt_scan_margin [expr {[info exists ::env(GRT_SCAN_MARGIN)] && $::env(GRT_SCAN_MARGIN)}]
if {($::grt_scan_margin || [llength $::hold_args]) && [info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {!$::grt_scan_margin} {
            ::stock_repair_timing_helper {*}$args {*}$::hold_args
            return
        }
        set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
        set_disable_timing -from CLK -to SI $scan_flops
        ::stock_repair_timing_helper {*}$args {*}$::hold_args
        unset_disable_timing -from CLK -to SI $scan_flops
        repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) {*}$::hold_args -verbose
    }
}
