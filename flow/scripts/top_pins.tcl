# Every top pin is on the south edge, under the spine, where the streams and
# the bus enter the top's logic; the core clock comes up the middle of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_left [[[$block findInst u_part0] getBBox] xMax]
set spine_right [[[$block findInst u_part2] getBBox] xMin]
set spine [format "bottom:%.3f-%.3f" [expr {$spine_left / double($dbu)}] [expr {$spine_right / double($dbu)}]]

place_pin -pin_name core_clk -layer M5 -location [list [expr {($spine_left + $spine_right) / 2.0 / $dbu}] 0] -force_to_die_boundary
set_io_pin_constraint -direction input -region $spine
set_io_pin_constraint -direction output -region $spine
