source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {[string index $::env(ABSTRACT_STAGE) 0] >= 4} {
    set ::clock_tree_built 1
}
# TIMING_VIEW leaves the port drivers out, which the top would count twice
read_sdc $::env(DESIGN_SDC)
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# the top counts its own latency to the clock pin
set_clock_latency -source 0 [all_clocks]

# The top derates the view's arcs like any cell's, so the view is written
# without derates; derated arcs would be counted twice, and the tree builder
# would balance the top's registers to the derated insertion delay.
unset_timing_derate

set corner $::env(CORNERS)
write_timing_model -corner $corner $::env(VIEWS)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN_NAME).lef
