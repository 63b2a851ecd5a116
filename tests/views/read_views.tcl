set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)

proc fail {message} {
    puts "views $::level $::mode $::corner: FAIL, $message"
    exit 1
}

set flavours {slow SS typical TT fast FF}
if {![dict exists $flavours $corner]} {
    fail "corner $corner is not slow, typical or fast"
}
set flavour [dict get $flavours $corner]

set netlist $views/$level/$level.v
set spef $views/$level/${level}_$corner.spef
set sdc $views/$level/${level}_$mode.sdc
set inputs [list $netlist $spef $sdc]
if {$level eq "berwick_attn"} {
    set partition_view $views/attn_part/attn_part_$corner.lib
    lappend inputs $partition_view
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# the kit's cells at the corner and the memories' typical views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set versions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach threshold {R L SL} {
    dict for {group version} $versions {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${threshold}VT_${flavour}_nldm_$version
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$memory.lib
}
if {$level eq "berwick_attn"} {
    read_liberty $partition_view
}

read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value]} {
        fail "no slack figure ($value)"
    }
}
puts [format "views %s %s %s: setup %.2f ps, hold %.2f ps" $level $mode $corner \
    $setup $hold]
if {$setup < 0 || $hold < 0} {
    fail "negative slack"
}
puts "views $level $mode $corner: PASS"
