source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The flow leaves scan_en free and the views leave the port drivers out;
# the hand-off SDC is the sign-off mode's, with both as sign-off reads them.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(TIMING_VIEW)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
