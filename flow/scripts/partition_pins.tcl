set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# every pin faces the spine, and the clock enters in the middle of that edge
place_pin -pin_name core_clk -layer M4 -location [list $die_right [expr {$die_height / 2.0}]] -force_to_die_boundary

# The fill beat and the query words feed all four columns, whose lane logic
# spans the full height, and their wires cross the columns on M6 alone, so
# they are spread over the whole edge. Commands, partial results and scan sit
# mid-edge with the clock, beside the pass control and readout.
set_io_pin_constraint -region right:* -pin_names [lmap port [get_ports {fill_* qry_*}] { get_name $port }]
set middle [format "right:%.3f-%.3f" [expr {0.4 * $die_height}] [expr {0.6 * $die_height}]]
set_io_pin_constraint -region $middle -pin_names [lmap port [get_ports {cmd_* prt_* core_rst scan_*}] { get_name $port }]
