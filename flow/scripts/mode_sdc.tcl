source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The flow leaves scan_en free, widens the top's stream input hold margin and
# leaves the port drivers out of the views. The hand-off SDC is the sign-off
# mode's, so each of these goes back as sign-off reads it.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(TIMING_VIEW) ::env(INPUT_HOLD_MARGIN)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)

# The writer names the slow library in every driving cell, which a reader at
# another corner cannot find, so the cell is left to each corner's own
# library as in the constraints.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
regsub -all {(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $text
close $file
