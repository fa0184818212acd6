# Swap every plain flip-flop for the scan flip-flop of the same drive and threshold. The DFFHQN and SDFH
# cells both give QN, so the function keeps its polarity and only SE and SI are new.
proc scan_swap_flops {block scan_enable} {
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

# Chain the scan flip-flops by location. The flops are cut by x into as many strips as there are chains,
# each with the same count, and each strip is walked in columns of column_width, up one column and down the
# next. A chain starts at scan_in[k] and ends at scan_out[k]; the tie cell that held scan_out[k] goes.
proc scan_stitch_chains {block chains column_width} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set step [ord::microns_to_dbu $column_width]
    set lengths {}

    for {set k 0} {$k < $chains} {incr k} {
        set strip [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
        set left [lindex $strip 0 1]
        set ordered {}
        foreach flop $strip {
            lassign $flop inst x y
            set column [expr {($x - $left) / $step}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend ordered [list $inst $column $key]
        }
        # lsort is stable, so the order by key holds inside each column.
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]

        set source [[$block findBTerm "scan_in\[$k\]"] getNet]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }

        set port [$block findBTerm "scan_out\[$k\]"]
        set old [$port getNet]
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        $port connect $source
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
        lappend lengths [llength $ordered]
    }
    return $lengths
}
