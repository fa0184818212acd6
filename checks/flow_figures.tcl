# Figures that the flow gate holds at zero, printed by a level's last layout stage. Usage: flow_figures REPORTS.
proc flow_figures {reports} {
    set block [ord::get_db_block]

    # UNCONSTRAINED ENDPOINTS
    # The timer also lists input ports that drive nothing, and pins that have a setup check but no hold check
    # (the reset synchronizers' first stages). Only endpoints without any setup check are counted.
    check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
    set file [open $reports/unconstrained.rpt]
    set listed [lmap line [split [read $file] "\n"] { expr {[string match "  *" $line] ? [string trim $line] : [continue]} }]
    close $file
    set unconstrained 0
    set unloaded 0
    foreach name $listed {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            if {[get_property $port direction] eq "input"
                && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
                incr unloaded
                continue
            }
            report_checks -to $port -path_delay max -format end > $reports/endpoint.rpt
        } else {
            report_checks -to [get_pins $name] -path_delay max -format end > $reports/endpoint.rpt
        }
        set file [open $reports/endpoint.rpt]
        set paths [read $file]
        close $file
        if {![regexp {\(MET\)|\(VIOLATED\)} $paths]} {
            incr unconstrained
            if {$unconstrained <= 10} { puts "unconstrained endpoint $name" }
        }
    }
    puts "FIGURE unloaded_input_ports $unloaded"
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
    # A macro is illegal when it is unplaced, leaves the die or overlaps another macro. Hardened blocks stand
    # outside the core at the top, so the die is the bound.
    set core [$block getDieArea]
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
