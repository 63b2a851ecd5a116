set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# macros snap to the site in x and to a pair of rows in y, then onto the
# tracks that their pins need
proc place_block {inst x y orientation} {
    set x [expr {$::core_left + round(($x - $::core_left) / 0.054) * 0.054}]
    set y [expr {$::core_bottom + round(($y - $::core_bottom) / 0.54) * 0.54}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

# Partitions: the west pair as drawn, the east pair mirrored about the spine,
# so every partition's pins face the spine. The channels between them and to
# the core's edge are left plain.
set channel 3.24
set partition [[instance u_part0] getMaster]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set west [expr {$::core_left + $channel}]
set east [expr {$core_right - $channel - $partition_width}]
set south [expr {$::core_bottom + $channel}]
set north [expr {$core_top - $channel - $partition_height}]
place_block [instance u_part0] $west $south R0
place_block [instance u_part1] $west $north R0
place_block [instance u_part2] $east $south MY
place_block [instance u_part3] $east $north MY

# query buffer at the south end of the spine, above the pins' escape
set buffer [instance *u_query_buffer*]
set buffer_width [expr {[[$buffer getMaster] getWidth] / double($dbu)}]
set spine_left [expr {$west + $partition_width}]
set spine_right $east
place_block $buffer [expr {($spine_left + $spine_right - $buffer_width) / 2.0}] [expr {$::core_bottom + 20.0}] MY

# The channels are plain: rows, and so cells, stay in the spine alone.
set first [expr {round($::core_left * $dbu) + int(ceil(($spine_left - $::core_left) / 0.054)) * round(0.054 * $dbu)}]
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set count [expr {int((round($spine_right * $dbu) - $first) / $site_width)}]
    set name [$row getName]
    set y [[$row getBBox] yMin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first $y $orientation HORIZONTAL $count $site_width
}
