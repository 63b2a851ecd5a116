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

# port delays of the written SDC against the budgets of the integration notes
set file [open $sdc]
set text [string map {"\\\n" " "} [read $file]]
close $file
set delays [dict create]
foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s} $line -> direction value]} {
        continue
    }
    if {![regexp {\[get_ports \{?([^\]\}]*)\}?\]\s*$} $line -> ports]} {
        fail "no port list in: $line"
    }
    if {![string is double -strict $value]} {
        fail "unparsed delay in: $line"
    }
    set bounds {min max}
    if {[regexp {\s-min(\s|$)} $line]} {
        set bounds min
    } elseif {[regexp {\s-max(\s|$)} $line]} {
        set bounds max
    }
    foreach port [string map {\\ ""} $ports] {
        foreach bound $bounds {
            dict lappend delays "$direction $port $bound" [expr {double($value)}]
        }
    }
}

set budget_file [file join [file dirname [info script]] budgets.txt]
set file [open $budget_file]
set budgets {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $level && [lindex $fields 1] eq $mode} {
        lappend budgets [lrange $fields 2 end]
    }
}
close $file
if {[llength $budgets] == 0} {
    fail "no budgets for $level $mode in $budget_file"
}

set checked 0
foreach port_object [get_ports *] {
    set port [get_full_name $port_object]
    set direction [expr {[get_property $port_object direction] eq "input" ? "input" : "output"}]
    set budget {}
    foreach candidate $budgets {
        if {[lindex $candidate 0] ne $direction} {
            continue
        }
        foreach pattern [lrange $candidate 3 end] {
            if {[string match $pattern $port]} {
                set budget $candidate
                break
            }
        }
        if {$budget ne {}} {
            break
        }
    }
    if {$budget eq {} || [lindex $budget 1] eq "-" || [llength [get_clocks -quiet $port]] > 0} {
        foreach bound {min max} {
            if {[dict exists $delays "$direction $port $bound"]} {
                fail "$bound $direction delay on $port, which has no budget"
            }
        }
        continue
    }
    lassign $budget - low high
    foreach bound {min max} expected [list $low $high] {
        set key "$direction $port $bound"
        if {![dict exists $delays $key]} {
            fail "no $bound $direction delay on $port"
        }
        foreach value [dict get $delays $key] {
            if {abs($value - $expected) > 0.001} {
                fail "$bound $direction delay $value ps on $port, budget $expected ps"
            }
        }
    }
    incr checked
}
if {$checked == 0} {
    fail "no port matched a budget"
}
puts "views $level $mode $corner: $checked port budgets as in $budget_file"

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
