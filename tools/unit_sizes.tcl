# arguments: top, constraints, output folder, [black box, its view], --, sources
set separator [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$separator - 1}]] top sdc out blackbox blackbox_lib
set sources [lrange $argv [expr {$separator + 1}] end]
file mkdir $out

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# the libraries and rules of the level's own synthesis
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $libraries/$memory.lib
}
if {$blackbox_lib ne ""} {
    read_liberty $blackbox_lib
}
set_dont_use {*/DFFHQx4* */*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFLQ* */DHL* */DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is kept, with logic optimised over its borders and then
# grouped back into the modules, so that each cell carries the path of its
# unit. The count stays near the flat synthesis, not equal to it.
set_keep_hierarchy -all -across

if {$blackbox ne ""} {
    read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
