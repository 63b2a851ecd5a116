lassign $argv output
set models [lrange $argv 1 end]

proc write_wrappers {out name ports declarations} {
    set connections {}
    foreach port [split $ports ,] {
        set port [string trim $port]
        lappend connections ".$port\($port\)"
    }
    foreach threshold {L SL} {
        puts $out "module ${name}_ASAP7_75t_$threshold ($ports);"
        foreach declaration $declarations {
            puts $out "  $declaration"
        }
        puts $out "  ${name}_ASAP7_75t_R model ([join $connections {, }]);"
        puts $out "endmodule\n"
    }
}

# The kit ships models of the regular threshold cells only. The low and
# super-low threshold cells share their function, so each wraps its twin.
set out [open $output w]
foreach file $models {
    set in [open $file]
    set name ""
    while {[gets $in line] >= 0} {
        if {[regexp {^module (\w+)_ASAP7_75t_R \(([^)]*)\);} $line -> name ports]} {
            set declarations {}
        } elseif {$name ne "" && [regexp {^\s*(input|output)\s} $line]} {
            lappend declarations [string trim $line]
        } elseif {$name ne "" && [regexp {^endmodule} $line]} {
            write_wrappers $out $name $ports $declarations
            set name ""
        }
    }
    close $in
}
close $out
