# The top routes over the partitions on M7 alone. The blockages stop short of
# each partition's edge by a micron, where the top's wires reach its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "attn_part"} continue
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
            [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
    }
}
