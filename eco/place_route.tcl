# MASTERS BY INSTANCE
proc eco_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

proc eco_is_filler {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}]
}

# Instances that are new or have another master since BEFORE.
proc eco_changed_insts {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        if {[eco_is_filler $inst]} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# SEED LOCATIONS
# Each new cell starts at the mean of the cells it connects to. New cells that feed each other are placed
# again in a few rounds, so a chain of them lies between its ends.
proc eco_seed_locations {insts} {
    foreach inst $insts { $inst setPlacementStatus NONE }
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach port [$net getBTerms] {
                    lassign [$port getFirstPinLocation] found x y
                    if {$found} { lappend xs $x; lappend ys $y }
                }
            }
            if {[llength $xs] == 0} continue
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $insts {
        if {![$inst isPlaced]} { error "no neighbour to place [$inst getName] by" }
    }
}

# HELD CELLS
# Every cell but the given ones is marked do-not-touch (HOLD 1) or released (HOLD 0), so that a repair can size
# only the given cells.
proc eco_hold_cells {block insts hold} {
    set free [dict create]
    foreach inst $insts { dict set free [$inst getName] 1 }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [expr {$hold && ![dict exists $free [$inst getName]]}]
    }
}

# Cells on the worst path to each endpoint whose setup slack at CORNER is under MARGIN.
proc eco_path_insts {block corner {margin 0}} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} { dict set names [get_property $cell full_name] 1 }
        }
    }
    set insts {}
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend insts $inst }
    }
    return $insts
}

# LEGALIZATION
# Every other placed cell is locked, so that the placer moves only the cells given.
proc eco_legalize {block insts} {
    set moving [dict create]
    foreach inst $insts { dict set moving [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

# CLOCK LEAF
# The new register takes the nearest leaf net of the tree that its clock root (the clock port or a clock gate)
# drives. No tree buffer is added.
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set input ""
        foreach iterm [$driver getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] } }
        if {$input eq ""} { return "" }
        set net $input
    }
    return ""
}

proc eco_nearest_clock_leaf {block register root} {
    lassign [$register getLocation] x y
    set roots [dict create]
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
        if {$inst eq $register || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $roots $name]} { dict set roots $name [eco_clock_root $net] }
        if {[dict get $roots $name] ne $root} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no clock leaf of $root for [$register getName]" }
    return $best
}

# SCAN STITCHING
# Chains keep to one clock port, so a new register joins the chain of the nearest stitched register P of its own
# clock port, between P and its successor S, in the order of a walk from P to the nearest next one. S may read P
# through buffers, so its SI net is moved to the first new register as it is.
proc eco_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc eco_scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $driver }
        if {![string match BUF* $master] && ![string match HB* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc eco_stitch_registers {block registers} {
    set successor [dict create]
    set ports [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $registers $inst] >= 0} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        set source [eco_scan_source $net]
        if {$source eq ""} continue
        dict set successor [$source getName] $inst
        set clock [[$source findITerm CLK] getNet]
        if {![dict exists $ports [$clock getName]]} { dict set ports [$clock getName] [eco_clock_port $clock] }
    }

    set groups [dict create]
    foreach register $registers {
        dict lappend groups [eco_clock_port [[$register findITerm CLK] getNet]] $register
    }

    set touched {}
    dict for {port group} $groups {
        set xs [lmap register $group { lindex [$register getLocation] 0 }]
        set ys [lmap register $group { lindex [$register getLocation] 1 }]
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set previous ""
        set best_distance inf
        dict for {name next} $successor {
            set inst [$block findInst $name]
            if {[dict get $ports [[[$inst findITerm CLK] getNet] getName]] ne $port} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance} {
                set previous $inst
                set best_distance $distance
            }
        }
        if {$previous eq ""} { error "no stitched register of clock $port" }
        set next [dict get $successor [$previous getName]]

        set order {}
        set left $group
        set here $previous
        while {[llength $left] > 0} {
            lassign [$here getLocation] hx hy
            set nearest [lindex $left 0]
            set nearest_distance inf
            foreach register $left {
                lassign [$register getLocation] x y
                set distance [expr {abs($x - $hx) + abs($y - $hy)}]
                if {$distance < $nearest_distance} {
                    set nearest $register
                    set nearest_distance $distance
                }
            }
            lappend order $nearest
            set left [lsearch -all -inline -exact -not $left $nearest]
            set here $nearest
        }

        set enable [[$previous findITerm SE] getNet]
        set chain_net [[$next findITerm SI] getNet]
        lappend touched $enable $chain_net
        foreach register $order {
            [$register findITerm SE] connect $enable
            [$register findITerm SI] connect $chain_net
            set chain_net [[$register findITerm QN] getNet]
            lappend touched $chain_net
        }
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $chain_net
        puts "eco scan: [llength $order] registers of $port between [$previous getName] and [$next getName]"
    }
    return $touched
}

# INCREMENTAL ROUTE
# Nets that lost every pin go. The wires of every net whose pins changed or moved are destroyed, and the router
# takes them again. If the router stops at a pin without access (DRT-1231) on a net that was not touched, that
# net's wires are destroyed too and it runs once more.
proc eco_route {block nets insts reports tag top_layer} {
    set seen [dict create]
    set routed 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] } }
    }
    foreach net $nets {
        if {[catch {$net getName} name] || [dict exists $seen $name]} continue
        dict set seen $name 1
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr routed
    }
    puts "FIGURE eco_${tag}_nets_rerouted $routed"
    global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt

    set options [list -output_drc $reports/${tag}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1]
    if {[catch {detailed_route {*}$options} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        puts "eco route: $message"
        foreach word [regexp -all -inline {[^\s'"]+} $message] {
            set inst [$block findInst $word]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        detailed_route {*}$options
    }
    set violations 0
    if {[file exists $reports/${tag}_drc.rpt]} {
        set file [open $reports/${tag}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    puts "FIGURE eco_${tag}_router_violations $violations"
}

# FIGURES
proc eco_slack_figures {tag reports} {
    report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/${tag}_setup_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/${tag}_hold_fast.rpt
    foreach corner {slow fast} {
        puts "FIGURE eco_${tag}_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
        puts "FIGURE eco_${tag}_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    }
}

proc eco_count_figures {block before} {
    set added 0
    set resized 0
    set present [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $before $name]} {
            if {![eco_is_filler $inst]} { incr added }
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set removed 0
    dict for {name master} $before {
        if {![dict exists $present $name]} { incr removed }
    }
    puts "FIGURE eco_cells_added $added"
    puts "FIGURE eco_cells_resized $resized"
    puts "FIGURE eco_cells_removed $removed"
}
