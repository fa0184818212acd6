proc microns {dbu} { ord::dbu_to_microns $dbu }
proc um {value} { ord::microns_to_dbu $value }

# SUPPLY POINTS
# Clock buffers draw the most current of any cell, and the spine's M1 rails (70 ohm a micron) carry it to the
# nearest via stacks of their net. Wherever a VDD and a VSS strap on M7 stand 1.1 um apart or less, a cell
# centred between them has a stack of each net at most 0.55 um away: a supply point. Every buffer of the
# top's clock trees, placed here by hand or by the tree builder, stands centred on a supply point, and no two
# of them share a rail there: a buffer takes both rails of its row at its point, so the next buffer at that
# point stands two rows away. The buffers are locked there, and other cells are legalized around them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [um 0.27]
set m7_straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend m7_straps [list [$box xCenter] $name [$box yMin] [$box yMax]]
            }
        }
    }
}
set supply_columns {}
foreach a $m7_straps {
    lassign $a xa na ya0 ya1
    foreach b $m7_straps {
        lassign $b xb nb yb0 yb1
        if {$na eq $nb || $xb <= $xa || $xb - $xa > [um 1.1]} continue
        set y0 [expr {max($ya0, $yb0)}]
        set y1 [expr {min($ya1, $yb1)}]
        if {$y1 > $y0} { lappend supply_columns [list [expr {($xa + $xb) / 2}] $y0 $y1] }
    }
}
set supply_columns [lsort -integer -index 0 -unique $supply_columns]
if {[llength $supply_columns] == 0} { error "no supply points: no VDD and VSS straps on M7 within 1.1 um" }
puts "FIGURE clock_supply_columns [llength $supply_columns]"

# Rows by their lower edge, and the cells that legalization does not move, by row.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
        [[$row getSite] getWidth] [$row getOrient]]
}
set fixed [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend fixed $y [list [$box xMin] [$box xMax]]
    }
}
set supply_taken [dict create]

# The point that a clock buffer placed earlier holds, so that no new buffer shares its rails.
proc supply_claim {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {int(round(double([$box yMin] - [$::core yMin]) / $::row_height))}]
    foreach column $::supply_columns {
        if {abs([lindex $column 0] - $centre) <= [um 0.03]} {
            dict set ::supply_taken "[lindex $column 0] $row" 1
            dict set ::supply_taken "[lindex $column 0] [expr {$row + 1}]" 1
            return 1
        }
    }
    return 0
}

# The free supply point nearest to (x, y), in dbu, for a cell of the master: its lower-left corner, its
# orientation and the distance moved, or an empty list where none lies within three columns and 30 rows.
proc supply_point {master x y} {
    set width [$master getWidth]
    set bottom [$::core yMin]
    set row0 [expr {int(round(double($y - $bottom) / $::row_height))}]
    set centre [expr {$x + $width / 2}]
    set near [lsort -integer -index 0 [lmap column $::supply_columns {list [expr {abs([lindex $column 0] - $centre)}] {*}$column}]]
    set candidates {}
    foreach column [lrange $near 0 5] {
        lassign $column gap cx cy0 cy1
        for {set k -30} {$k <= 30} {incr k} {
            set row [expr {$row0 + $k}]
            set ry [expr {$bottom + $row * $::row_height}]
            if {$ry < $cy0 || $ry + $::row_height > $cy1} continue
            lappend candidates [list [expr {$gap + abs($ry - $y)}] $cx $row $ry]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate moved cx row ry
        if {[dict exists $::supply_taken "$cx $row"] || [dict exists $::supply_taken "$cx [expr {$row + 1}]"]} continue
        if {![dict exists $::rows $ry]} continue
        set placed ""
        foreach segment [dict get $::rows $ry] {
            lassign $segment x0 x1 origin site orient
            set left [expr {$origin + int(round(double($cx - $width / 2 - $origin) / $site)) * $site}]
            if {$left >= $x0 && $left + $width <= $x1} { set placed [list $left $orient] }
        }
        if {$placed eq ""} continue
        lassign $placed left orient
        set free 1
        if {[dict exists $::fixed $ry]} {
            foreach span [dict get $::fixed $ry] {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
            }
        }
        if {!$free} continue
        dict set ::supply_taken "$cx $row" 1
        dict set ::supply_taken "$cx [expr {$row + 1}]" 1
        dict lappend ::fixed $ry [list $left [expr {$left + $width}]]
        return [list $left $ry $orient $moved]
    }
    return {}
}

# Puts a clock buffer on its supply point and locks it there.
set supply_moves {}
set supply_misses {}
set clock_tree_buffers {}
proc supply_place {inst x y} {
    set point [supply_point [$inst getMaster] $x $y]
    if {$point eq ""} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::supply_misses [$inst getName]
        return
    }
    lassign $point left bottom orient moved
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    lappend ::supply_moves $moved
    lappend ::clock_tree_buffers $inst
}
