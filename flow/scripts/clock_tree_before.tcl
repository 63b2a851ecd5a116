# The platform takes clock wires at 51 ohm/um, where M5 has 19, so the tree
# builder would add levels of buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Each memory's clock pin is taken off now and hung
# after the tree on the leaf net of the nearest register of its clock.
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [$clock_pin getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    set nearest ""
    set distance 0
    foreach sink [[$clock_pin getNet] getITerms] {
        set register [$sink getInst]
        if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} continue
        lassign [$register getLocation] sink_x sink_y
        set gap [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $gap < $distance} {
            set nearest $register
            set distance $gap
        }
    }
    if {$nearest eq ""} continue
    dict set ::memory_clocks [$inst getName] [$nearest getName]
    $clock_pin disconnect
}
puts "clock tree: [dict size $::memory_clocks] memory clock pins wait for the register tree"
