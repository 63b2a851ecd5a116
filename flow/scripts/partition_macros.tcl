set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros snap to the site in x and to a pair of rows in y, then onto the
# tracks that their pins need
set ::site_width 0.054
set ::row_pair 0.54

proc memory {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one memory matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_memory {inst x y orientation} {
    set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_pair + 1e-6) * $::row_pair}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

# Every memory's pins lie on its west edge in R0, read data at the bottom,
# address and control at the top. Mirrored (MY) or turned (R180) they face
# east, towards the lane logic of their quarter and, for the side memories,
# towards the port registers at the spine edge.

# Spine side: outlier, output and scale memories along the north and south
# edges, in two columns stacked from the edge inwards, each with a channel on
# its pin side for hold buffers and write stages. The output memories lie
# next to the spine edge, where the partial results leave. Stacked memories
# keep a gap, or the pins at their corners break the spacing rules.
set side_channel 14.0
set stack_gap 2.16
set side_columns {
    north {{*u_outlier_a*} {*u_output_0* *u_scale_a*}}
    south {{*u_outlier_b*} {*u_output_1* *u_scale_b*}}
}
lassign [size_of [memory *u_outlier_a*]] side_width
set side_pitch [expr {$side_width + $side_channel}]
set side_left [expr {$core_right - 2 * $side_pitch}]

dict for {edge columns} $side_columns {
    set x $side_left
    foreach column $columns {
        set y [expr {$edge eq "north" ? $core_top : $::core_bottom}]
        foreach pattern $column {
            set inst [memory $pattern]
            lassign [size_of $inst] width height
            if {$edge eq "north"} {
                set y [expr {$::core_bottom + floor(($y - $height - $::core_bottom) / $::row_pair + 1e-6) * $::row_pair}]
                place_memory $inst $x $y MY
                set y [expr {$y - $stack_gap}]
            } else {
                place_memory $inst $x $y R180
                set y [expr {$y + ceil($height / $::row_pair) * $::row_pair + $stack_gap}]
            }
        }
        set x [expr {$x + $side_pitch}]
    }
}

# Key and value codes: four columns, one per quarter of the dimensions, from
# the west edge to the side memories, buffer A above buffer B. Buffer A is
# turned and buffer B mirrored, so that their address and control face each
# other across the middle of the column and their read data leave at its two
# ends. Over a memory only M6 runs across, so A and B stand apart: the gap
# between them is a corridor through all four columns for the wires that run
# from the spine side to the western quarters.
set corridor 17.28
lassign [size_of [memory *u_kv_a0*]] kv_width kv_height
set kv_pitch [expr {($side_left - $::core_left) / 4.0}]
set middle [expr {($::core_bottom + $core_top) / 2.0}]
set above [expr {$middle + $corridor / 2.0}]
set below [expr {$middle - $corridor / 2.0 - ceil($kv_height / $::row_pair) * $::row_pair}]
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set x [expr {$::core_left + $quarter * $kv_pitch}]
    place_memory [memory *u_kv_a$quarter*] $x $above R180
    place_memory [memory *u_kv_b$quarter*] $x $below MY
}
