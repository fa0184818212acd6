# CUT TABLE
# Each cut is a vertical line through the spine: the seam between the west and
# east slices, and one line through each handle-table and refcount macro. A
# net crosses a line when it has pins on both sides, and takes at least one
# horizontal track there. The free tracks are those of M2, M4 and M6 inside the
# spine that no macro obstructs on that layer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spine_low [$core yMin]
set spine_high [$core yMax]

set lines {}
set slice_edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "pktbuf_slice"} {
        lappend slice_edges [$box xMin] [$box xMax]
    } else {
        lappend lines [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set slice_edges [lsort -integer -unique $slice_edges]
set seam [expr {([lindex $slice_edges 1] + [lindex $slice_edges 2]) / 2}]
set lines [linsert [lsort -integer -index 1 $lines] 0 [list seam $seam]]

proc free_tracks {block layer_name x low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set blocked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "pktbuf_slice"} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                lappend blocked [list [$box yMin] [$box yMax]]
                break
            }
        }
    }
    set count 0
    foreach y [$grid getGridY] {
        if {$y < $low || $y > $high} continue
        set free 1
        foreach range $blocked {
            if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
                set free 0
                break
            }
        }
        incr count $free
    }
    return $count
}

# Extent of each signal net in x, from its pins.
set extents {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] > 1} {
        lappend extents [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}

puts [format "%-44s %8s %6s %6s %6s %6s %6s" cut x_um wires M2 M4 M6 cut_%]
foreach line $lines {
    lassign $line name x
    set wires 0
    foreach extent $extents {
        if {[lindex $extent 0] < $x && [lindex $extent 1] > $x} {
            incr wires
        }
    }
    set tracks {}
    foreach layer {M2 M4 M6} {
        lappend tracks [free_tracks $block $layer $x $spine_low $spine_high]
    }
    set percent [expr {100.0 * $wires / [tcl::mathop::+ {*}$tracks]}]
    puts [format "%-44s %8.1f %6d %6d %6d %6d %6.1f" [string map {\\ {}} $name] [ord::dbu_to_microns $x] $wires {*}$tracks $percent]
    puts [format "FIGURE cut_%s_pct %.1f" [regsub -all {[^A-Za-z0-9]+} $name _] $percent]
}
