# Clock port at the root of a pin's net, through buffers and inverters.
proc scan_clock_domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Swap the top's own flip-flops for the scan flip-flop of the same drive and threshold. Registers that match
# one of the patterns in keep stay plain: they belong to the slices' chains. DFFHQN and SDFH both give QN, so
# only SE and SI are new.
proc scan_swap_own_flops {block scan_enable keep} {
    set db [ord::get_db]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
        set name [$inst getName]
        set plain 0
        foreach pattern $keep {
            if {[string match $pattern $name]} { set plain 1 }
        }
        if {$plain} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    return [list $swapped $kept]
}

# Chain the top's scan flip-flops by location, one clock domain a chain. Domains take chains in proportion to
# their flops, at least one each, the largest first, so that the APB clock's chain is the last. A domain's
# flops are cut by x into strips of equal count. Each strip is walked as a U in columns of column_width: away
# from the scan pins in the south half of the spine and back in the north half. The U is nearly a loop, and it
# is opened after the flop nearest the pins, which then ends the chain: the path to scan_out, after the flop's
# clock-to-output, is the tighter one. A chain never ends on a synchronizer's first stage.
proc scan_stitch_chains {block chains column_width} {
    set pins_x [[[$block findBTerm "scan_in\[0\]"] getBBox] xMin]
    set core [$block getCoreArea]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set step [ord::microns_to_dbu $column_width]

    # Flops by domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [scan_clock_domain [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend domains $domain [list $inst $x $y]
    }

    # Chains per domain
    set sizes [lsort -integer -decreasing -index 1 [lmap {domain flops} $domains {list $domain [llength $flops]}]]
    set total [tcl::mathop::+ {*}[lmap size $sizes {lindex $size 1}]]
    set shares {}
    set given 0
    foreach size [lrange $sizes 1 end] {
        lassign $size domain count
        set share [expr {max(1, int(round(double($chains) * $count / $total)))}]
        dict set shares $domain $share
        incr given $share
    }
    dict set shares [lindex $sizes 0 0] [expr {$chains - $given}]

    set k 0
    set lengths {}
    foreach size $sizes {
        set domain [lindex $size 0]
        set flops [lsort -integer -index 1 [dict get $domains $domain]]
        set count [llength $flops]
        set strips [dict get $shares $domain]
        for {set s 0} {$s < $strips} {incr s} {
            set strip [lrange $flops [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]
            set near [lindex $strip 0 1]
            set far [lindex $strip end 1]
            if {abs($far - $pins_x) < abs($near - $pins_x)} { lassign [list $far $near] near far }
            set direction [expr {$far >= $near ? 1 : -1}]

            # Out in the south half, back in the north half
            set out {}
            set back {}
            foreach flop $strip {
                lassign $flop inst x y
                set column [expr {($x - $near) * $direction / $step}]
                set key [expr {$column % 2 ? -$y : $y}]
                if {$y < $middle_y} {
                    lappend out [list $inst $column $key]
                } else {
                    lappend back [list $inst [expr {-$column}] [expr {-$key}]]
                }
            }
            set loop {}
            foreach half [list $out $back] {
                # lsort is stable, so the order by key holds inside each column.
                set half [lsort -integer -index 2 $half]
                lappend loop {*}[lmap flop [lsort -integer -index 1 $half] {lindex $flop 0}]
            }

            # Opened after the flop nearest the pins
            set nearest 0
            set shortest ""
            for {set i 0} {$i < [llength $loop]} {incr i} {
                lassign [[lindex $loop $i] getLocation] x y
                set distance [expr {abs($x - $pins_x) + $y}]
                if {$shortest eq "" || $distance < $shortest} {
                    set shortest $distance
                    set nearest $i
                }
            }
            set ordered [concat [lrange $loop [expr {$nearest + 1}] end] [lrange $loop 0 $nearest]]

            # Last flop not a synchronizer's first stage
            set last [llength $ordered]
            while {[incr last -1] > 0 && [string match *first_stage* [[lindex $ordered $last] getName]]} {}
            set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

            lappend lengths [scan_connect_chain $block $k $ordered]
            incr k
        }
    }
    return $lengths
}

# Join scan_in[k], the flops in order and scan_out[k]. The port's old driver, a buffer from the tie cell that
# held it low, goes with its net, and the tie cell once nothing else reads it.
proc scan_connect_chain {block k flops} {
    set source [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} continue
        set input [$driver findITerm A]
        set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    return [llength $flops]
}
