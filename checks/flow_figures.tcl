# Figures that the flow gate holds at zero, printed by a level's last layout stage. Usage: flow_figures REPORTS.
proc flow_figures {reports} {
    set block [ord::get_db_block]

    # UNCONSTRAINED ENDPOINTS
    check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
    set file [open $reports/unconstrained.rpt]
    set text [read $file]
    close $file
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
    puts "FIGURE unconstrained_endpoints $unconstrained"

    # UNROUTED NETS
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 10} { puts "unrouted net [$net getName]" }
        }
    }
    puts "FIGURE unrouted_nets $unrouted"

    # SUPPLY PINS
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$unconnected <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    puts "FIGURE unconnected_supply_pins $unconnected"

    # MACROS
    # A macro is illegal when it is unplaced, leaves the core or overlaps another macro.
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set illegal {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
            || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal [$macro getName]
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend illegal [[lindex $macros $i] getName] [[lindex $macros $j] getName]
            }
        }
    }
    set illegal [lsort -unique $illegal]
    foreach name [lrange $illegal 0 9] { puts "illegal macro $name" }
    puts "FIGURE illegal_macros [llength $illegal]"
}
