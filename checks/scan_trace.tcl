# Buffers and inverters that repair and port buffering can put on a scan path. Their pins are A and Y.
proc scan_repeater_kind {master_name} {
    if {[regexp {^(BUFx|HB\dx)} $master_name]} { return buffer }
    if {[regexp {^(INVx|CKINVDCx)} $master_name]} { return inverter }
    return ""
}

# Everything that a net reaches through buffers and inverters and that can continue a chain: the SI pin
# of a scan flop, the scan_in pin of a hardened partition, or a scan_out port. Each item carries the number
# of inverters on its way, modulo 2.
proc scan_reached {net} {
    set reached {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend reached [list flop $inst $parity]
            } elseif {[string match DFF* [$master getName]] && $pin eq "D"
                      && [string match *scan_*_stage* [$inst getName]]} {
                lappend reached [list stage $inst $parity]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend reached [list partition $inst $index $parity]
            } elseif {$pin eq "A" && [set kind [scan_repeater_kind [$master getName]]] ne ""} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$parity ^ ($kind eq "inverter")}]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend reached [list port $index $parity]
            }
        }
    }
    return $reached
}

# Walk chain k from scan_in[k]. The result is a dict with the flops in order, the partitions passed, the
# inversions from port to port modulo 2, and an error text that is empty for a complete chain. SDFH cells
# give QN only, so every flop inverts.
proc scan_walk_chain {block k} {
    set chain [dict create flops {} stages {} partitions {} inversions 0 error ""]
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        dict set chain error "scan_in\[$k\] is missing or unconnected"
        return $chain
    }
    set net [$port getNet]
    set last "scan_in\[$k\]"
    set visited {}
    while 1 {
        set reached [scan_reached $net]
        if {[llength $reached] == 0} {
            dict set chain error "breaks after $last"
            return $chain
        }
        if {[llength $reached] > 1} {
            dict set chain error "forks after $last into [llength $reached] branches"
            return $chain
        }
        set item [lindex $reached 0]
        dict set chain inversions [expr {[dict get $chain inversions] ^ [lindex $item end]}]
        switch [lindex $item 0] {
            flop -
            stage {
                set inst [lindex $item 1]
                set name [$inst getName]
                if {[dict exists $visited $name]} {
                    dict set chain error "loops back to $name"
                    return $chain
                }
                dict set visited $name 1
                dict lappend chain [expr {[lindex $item 0] eq "flop" ? "flops" : "stages"}] $inst
                dict set chain inversions [expr {[dict get $chain inversions] ^ 1}]
                set net [[$inst findITerm QN] getNet]
                set last $name
                if {$net eq "NULL"} {
                    dict set chain error "breaks at the unconnected QN of $name"
                    return $chain
                }
            }
            partition {
                lassign $item - inst index
                dict lappend chain partitions [list $inst $index]
                set exit [$inst findITerm "scan_out\[$index\]"]
                set last "[$inst getName]/scan_out\[$index\]"
                if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
                    dict set chain error "breaks at $last"
                    return $chain
                }
                set net [$exit getNet]
            }
            port {
                set index [lindex $item 1]
                if {$index != $k} {
                    dict set chain error "ends on scan_out\[$index\]"
                }
                return $chain
            }
        }
    }
}

# The port or instance pin at the root of a pin's net, through repeaters and clock gates, with the
# inversions on the way modulo 2. Roots are kept by net, since every flop asks for its clock and enable.
proc scan_root {iterm} {
    global scan_roots
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "an unconnected pin" 0] }
    set name [$net getName]
    if {[info exists scan_roots($name)]} { return $scan_roots($name) }

    set root [list "undriven net $name" 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [list [$bterm getName] 0] }
    }
    foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        set kind [scan_repeater_kind $master_name]
        if {$kind ne ""} {
            lassign [scan_root [$inst findITerm A]] source parity
            set root [list $source [expr {$parity ^ ($kind eq "inverter")}]]
        } elseif {[string match ICG* $master_name]} {
            set root [scan_root [$inst findITerm CLK]]
        } else {
            set root [list "[$inst getName]/[[$driver getMTerm] getName]" 0]
        }
    }
    set scan_roots($name) $root
    return $root
}
