source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set level [$block getName]
set failures {}
proc fail {item text} {
    lappend ::failures "$item: $text"
    puts "check: FAIL $item: $text"
}
proc pass {item text} {
    puts "check: pass $item: $text"
}

# functional-mode constraints: make fails on any warning between the marks
puts "check: sdc begin"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "check: sdc end"
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Unconstrained endpoints and unclocked registers. The flow leaves scan_en
# free, so that shift paths get hold repair, and the scan-enable pins of the
# flops, clock gates and partitions are the only endpoints meant to have no
# required time.
sta::redirect_string_begin
set clean [check_setup -unconstrained_endpoints -no_clock -verbose]
set text [sta::redirect_string_end]
puts $text
set in_list 0
set unread 0
set unconstrained {}
foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $line]} {
        set in_list 1
    } elseif {[regexp {^Warning} $line]} {
        set in_list 0
        puts "check: $line"
        lappend unconstrained $line
    } elseif {$in_list && [regexp {^\s+(\S+)} $line -> pin]} {
        if {[string match */SE $pin] || [string match */scan_en $pin]} continue
        set term [$block findBTerm $pin]
        if {$term ne "NULL" && [$term getIoType] eq "INPUT" && ([$term getNet] eq "NULL" || ![llength [[$term getNet] getITerms]])} {
            # an input that nothing reads is no endpoint
            incr unread
            continue
        }
        lappend unconstrained $pin
    }
}
if {$unread} {
    puts "check: $unread inputs that nothing reads"
}
if {!$clean && ![llength $unconstrained] && ![regexp {unconstrained endpoint} $text]} {
    fail endpoints "check_setup failed with nothing that could be read: $text"
} elseif {[llength $unconstrained]} {
    fail endpoints "[llength $unconstrained] unconstrained or unclocked, first [lindex $unconstrained 0]"
} else {
    pass endpoints "every endpoint but the scan enables constrained and clocked"
}

# macros inside the core, fixed, upright or flipped, and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail macros "$name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {![llength [lsearch -all $failures macros:*]]} {
    pass macros "[llength $macros] macros inside the core, fixed and apart"
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_supplies} {
    fail supplies "$open_supplies supply pins unconnected"
} else {
    pass supplies "every supply pin connected"
}

# every signal net with two or more pins has wires
set unrouted 0
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} {
            puts "check: net [$net getName] has no wires"
        }
    }
}
if {$unrouted} {
    fail routing "$unrouted of $nets nets unrouted"
} else {
    pass routing "$nets nets routed"
}

# rows of the pending list, for the misses that it may list
set listed {}
set stream [open $::env(PENDING)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\S+} $line key]} {
        lappend listed $key
    }
}
close $stream
proc judge {item text miss} {
    set key "flow-$item-[[ord::get_db_block] getName]"
    if {!$miss} {
        pass $item $text
    } elseif {$key in $::listed} {
        puts "check: listed $item: $text (pending as $key)"
    } else {
        fail $item "$text, not listed in the pending list as $key"
    }
}

# the router's own violations
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    fail drc "$report is missing"
} else {
    set stream [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    judge drc "$violations router violations" [expr {$violations > 0}]
}

# worst setup and hold slack over the slow and fast corners
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
judge slack [format "setup %.2f ps, hold %.2f ps" $setup $hold] [expr {$setup < 0 || $hold < 0}]

if {[llength $failures]} {
    puts "check: [llength $failures] failed"
    exit 1
}
puts "check: done"
