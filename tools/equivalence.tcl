# arguments: name=value settings, --, sources
# level, netlist, stages, clocks, work; at the top also blackbox, view, golden_x
set separator [lsearch -exact $argv --]
set settings [dict create blackbox "" view "" golden_x free]
foreach word [lrange $argv 0 [expr {$separator - 1}]] {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    dict set settings $key $value
}
set sources [lrange $argv [expr {$separator + 1}] end]
dict with settings {}

foreach file [concat $netlist $stages $view] {
    if {![file exists $file]} {
        puts stderr "equivalence: $level: $file is missing"
        exit 1
    }
}

# the checker refuses paths through links, and inputs in its own folder
set work [file normalize $work]
set stages [file normalize $stages]
file delete -force $work
file mkdir $work/inputs

# slow corner, three thresholds, as in synthesis
set cells $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {R L SL} {
    lappend libraries $cells/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    lappend libraries $cells/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    lappend libraries $cells/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    lappend libraries $cells/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    lappend libraries $cells/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    lappend libraries $cells/$memory.lib
}

# reference without the scan outputs, which the RTL ties off
set reference [list gatesyn ref --top $level --remove-port scan_out \
    -o $work/inputs/reference.v --findings $work/inputs/findings.txt]
foreach library $libraries {
    lappend reference --lib $library
}
if {$blackbox ne ""} {
    lappend reference --blackbox $blackbox
}
if {[catch {exec {*}$reference {*}$sources >& $work/reference.log}]} {
    puts stderr "equivalence: $level: the reference was not written, see $work/reference.log"
    exit 1
}

# the black box is the partition's view, in both designs and in the stages
if {$blackbox ne ""} {
    lappend libraries [file normalize $view]
}

# netlist copy without the scan outputs
set in [open $netlist]
set text [read $in]
close $in
if {![regexp -indices [format {\ymodule\s+%s\s*\(} $level] $text header]} {
    puts stderr "equivalence: $level: $netlist holds no module $level"
    exit 1
}
lassign $header start parenthesis
set end [string first ");" $text $parenthesis]
set ports {}
foreach port [split [string range $text [expr {$parenthesis + 1}] [expr {$end - 1}]] ,] {
    set port [string trim $port]
    if {$port ne "scan_out"} {
        lappend ports $port
    }
}
set text [string replace $text $start [expr {$end + 1}] "module $level ([join $ports {, }]);"]
if {![regsub {\n\s*output (\[\d+:0\]) scan_out;} $text "\n wire \\1 scan_out;" text]} {
    puts stderr "equivalence: $level: $netlist has no scan_out port"
    exit 1
}
set out [open $work/inputs/netlist.v w]
puts -nonewline $out $text
close $out

proc quoted {items} {
    set words {}
    foreach item $items {
        lappend words '$item'
    }
    return "\[[join $words {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - 'inputs/reference.v'"
puts $job "  - 'inputs/netlist.v'"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# several clocks: glitches and crossings are left to the crossing check
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: [quoted [list $stages]]"
puts $job "threads: 4"
puts $job "budget_wall_s: 280"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 no run
cd $work
set started [clock milliseconds]
set status [catch {exec eqcheck --config job.yaml >& eqcheck.out} message options]
set seconds [expr {([clock milliseconds] - $started) / 1000}]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code] || $code == 0} {
        set code 5
    }
}
set in [open eqcheck.out]
foreach line [split [read $in] "\n"] {
    if {[regexp {Verdict:|diagnosis:} $line]} {
        puts [regsub {^\[[^]]*\] \[[^]]*\] \[[^]]*\] } $line ""]
    }
}
close $in
if {$code == 0} {
    puts "equivalence: $level: [file tail $netlist] equals the RTL ($seconds s)"
} else {
    puts "equivalence: $level: [file tail $netlist] not proved, exit $code ($seconds s), see $work"
}
exit [expr {$code == 0 ? 0 : 1}]
