source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $::env(REPORT_STAGE) 0] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(DESIGN_SDC)
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string index $::env(REPORT_STAGE) 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators
