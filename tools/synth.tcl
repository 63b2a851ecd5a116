# arguments: top, constraints, output folder, [black box, its view], --, sources
set separator [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$separator - 1}]] top sdc out blackbox blackbox_lib
set sources [lrange $argv [expr {$separator + 1}] end]
file mkdir $out

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# slow corner, three thresholds; the cells come first and set the units
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}

# memories, and the hardened partition at the top
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $libraries/$memory.lib
}
if {$blackbox_lib ne ""} {
    read_liberty $blackbox_lib
}

# DFFHQx4 has no scan twin; scan flops come in after the floorplan, and
# clock gates only as the RTL places them
set_dont_use {*/DFFHQx4* */*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFLQ* */DHL* */DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$blackbox ne ""} {
    read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# the stages guide the equivalence check
synthesize -stages $out/stages
write_netlist $out/$top.v

report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
