set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {5.0 * $dbu}]
set ::port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# a port buffer, placed at its pin for the legalizer to pull inside
proc add_buffer {name input output port} {
    set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set pin [$port getBBox]
    $inst setLocation [$pin xMin] [$pin yMin]
    $inst setPlacementStatus PLACED
}

# A clock's scan flops are cut into bands of equal count from south to north,
# one for each of its chains. Each band is cut into strips of 5 um, and the
# chain walks out along every second strip from the band's end nearer its
# ports and back along the others, turning at every strip's end: each link is
# short, and the chain's first and last flops both lie near its ports, so the
# scan input and output wires stay short. lsort keeps the order of equals.
foreach {clock chains} $::env(SCAN_CHAINS) {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set count [llength $flops]
    set bands [llength $chains]

    for {set band 0} {$band < $bands} {incr band} {
        set chain [lindex $chains $band]
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set pin_x [$pin xMin]
        set pin_y [$pin yMin]

        # the band's strips, from the end nearer the ports
        set strips [dict create]
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            dict lappend strips [expr {int($y / $strip)}] [list $inst [expr {abs($x - $pin_x)}]]
        }
        set rows [lsort -integer [dict keys $strips]]
        if {abs([lindex $rows 0] * $strip - $pin_y) > abs([lindex $rows end] * $strip - $pin_y)} {
            set rows [lreverse $rows]
        }
        set out {}
        set back {}
        for {set i 0} {$i < [llength $rows]} {incr i} {
            if {$i % 2} { lappend back [lindex $rows $i] } else { lappend out [lindex $rows $i] }
        }
        set visits [concat $out [lreverse $back]]

        # outward strips start at the ports' side and alternate; the return
        # strips alternate so that the last one ends at the ports' side
        set order {}
        set strip_count [llength $visits]
        for {set k 0} {$k < $strip_count} {incr k} {
            if {$k < [llength $out]} {
                set away [expr {$k % 2 == 0}]
            } else {
                set away [expr {($strip_count - 1 - $k) % 2 == 1}]
            }
            set walk [lsort -integer -index 1 [dict get $strips [lindex $visits $k]]]
            if {!$away} {
                set walk [lreverse $walk]
            }
            lappend order {*}$walk
        }

        # scan input through a port buffer
        set port [$block findBTerm "scan_in\[$chain\]"]
        set input [$port getNet]
        if {$input eq "NULL"} {
            set input [odb::dbNet_create $block "scan_in_${chain}_port"]
            $port connect $input
        }
        set link [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        add_buffer "scan_in_${chain}_buffer" $input $link $port

        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $link
            set link [[$inst findITerm QN] getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $link
            }
        }

        # scan output through a port buffer; a tie cell left with no load goes
        set port [$block findBTerm "scan_out\[$chain\]"]
        set constant [$port getNet]
        $port disconnect
        set output [odb::dbNet_create $block "scan_out_${chain}_buffered"]
        $port connect $output
        if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
            odb::dbNet_destroy $constant
        }
        add_buffer "scan_out_${chain}_buffer" $link $output $port
        puts "scan: chain $chain on $clock has [llength $order] flops"
    }
}
