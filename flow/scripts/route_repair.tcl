# The last few setup and hold misses appear only once the wires are routed
# and extracted, so they are repaired on the routed design, with the router
# called again on the nets that change. Scan links get their own, smaller
# hold margin, as after the tree.
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] hold_args.tcl]
set ::routed_hold_args {}
if {[llength $::hold_args]} {
    set ::routed_hold_args [list -hold_args $::hold_args]
}
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set_disable_timing -from CLK -to SI $scan_flops
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$::routed_hold_args \
    -route_args $::all_args
unset_disable_timing -from CLK -to SI $scan_flops
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(SCAN_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$::routed_hold_args \
    -route_args $::all_args
