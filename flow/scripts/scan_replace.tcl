set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# synchronizers stay off the chains
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set synchronizer 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} continue
    lappend flops $inst
}

# scan flops of the same drive and threshold; scan inputs wait for stitching
foreach inst $flops {
    set name [$inst getName]
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive threshold
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flip-flops replaced by scan flops"
