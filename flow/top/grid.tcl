# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE RAILS AND TOP MESH
# M7 straps cross the whole die and land on the slices' M6 supply pins; M8 and
# M9 form the mesh that the bumps feed. The M7 pitch matches the slices' M6
# strap pitch. The first pair starts 5.4 um in, so that the clock pin at the
# south-west corner has a free M7 track. M8 and M9 carry no signals, and both
# are thin (0.4 ohm a square), so each holds straps of the widest width the
# grid builder takes (2 um) every 6 um for each net, 1 um apart, the spacing
# that the rules ask of such long wide wires. Every 16 um bump pad covers two
# or three straps of its own net.
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
# The spine's M1 rails (70 ohm a micron) are the largest part of its drop: a clock leaf buffer midway between
# two stacks of its net read 2.7%. A second M7 set over the spine alone, each strap 1 um east of one of the
# first set and of the other net, puts the stacks of each net on a rail at most 6.4 um apart.
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch -offset [expr {$strap_offset - 4.4}]
add_pdn_stripe -grid spine -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -extend_to_boundary
# Default V6 arrays stand 34 nm apart where the deck wants 45, and default
# arrays between M8 and M9 break the cut spacing rule, so both get a pitch.
add_pdn_connect -grid spine -layers {M1 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices bring their own grid up to M6. Default V6 arrays stand 34 nm
# apart where the deck wants 45, so the cut pitch is set. The spine's
# horizontal M8 straps stop at its core, so the slices' grid adds its own over
# each slice, in the spine's width and pitch: without them the slices' current
# ran along the M7 straps from the spine's edges, and the slices' supply pins
# dropped over 40%.
define_pdn_grid -name slices -macro -cells pktbuf_slice -grid_over_boundary
add_pdn_stripe -grid slices -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -extend_to_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# The SRAM supply pins are M4 bars across the macro, every 0.768 um. M5 straps over each macro pick them up, and
# M6 straps every 10.8 um take them to the M7 straps. Via stacks from every bar straight to M7 left an M6 pad at
# each bar under each M7 strap, about a fifth of the M6 tracks over the macros, and the router could not close
# the buses that cross the handle table there. The grid's halo is a row narrower than the cells' (2.16 um), so
# that the rails along the halo's edge, which feed the cells next to it, keep their via stacks.
define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo 1.89
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
# The reference count regfile (8.36 um wide) has room for one M5 strap of each net at the SRAMs' pitch, which
# carried its whole current, so its straps are five times as wide and two of each net fit at a 3.6 um pitch. Its
# M6 straps are twice as close as the SRAMs'.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -halo 1.89
add_pdn_stripe -grid regfile -layer M5 -width 0.6 -spacing 1.2 -pitch 3.6 -offset 1.11
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078

pdngen

# STACK END-CAPS
# The deck keeps V1 cuts 30 nm apart corner to corner where neither has a 5 nm M2 end-cap (V1.S.3), and the
# router does not know the rule. The stack vias' M2 ended 2 nm past their outer cuts, and the router set signal
# cuts 27 nm diagonal to them, even inside the route stage's V1 keep-outs. Their M2 now reaches 8 nm past the
# cuts, so every stack cut is capped and a bare signal cut beside it falls under V1.S.4 (27 nm) instead.
set block [ord::get_db_block]
foreach via [$block getVias] {
    if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M1"} continue
    set params [$via getViaParams]
    $params setXTopEnclosure [ord::microns_to_dbu 0.008]
    $via setViaParams $params
}

# MACRO FLANKS
# A row that ends at a macro's halo is fed only from the stacks inside it, while the strap of one net may lie
# over the macro, up to 10.8 um from the row's end. The rows beside the handle table and the regfile dropped
# over 5% so. Where a net has no stack within 2 um of such an end, a short M7 strap of that net runs along the
# flank over those rows, with the grid's own stack on each rail of its net and a via to each M8 strap of its
# net that it spans.
proc um {value} { ord::microns_to_dbu $value }
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]

set straps {}
foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set upper($name) {}
    set corners {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            set layers [[$via getBottomLayer] getName][[$via getTopLayer] getName]
            if {$layers eq "M1M2" && [llength $corners] < 20} {
                dict set corners [list [$box xCenter] [$box yCenter]] {}
            } elseif {$layers eq "M7M8" && abs([$box getDX] - [um 0.544]) < [um 0.01]
                && (![info exists upper_via($name)] || [$box getDY] > $upper_height)} {
                set upper_via($name) $via
                set upper_height [$box getDY]
            }
            continue
        }
        switch [[$box getTechLayer] getName] {
            M1 { lappend rails($name,[$box yCenter]) [list [$box xMin] [$box xMax]] }
            M7 { lappend straps [list $name [$box xCenter] [$box yMin] [$box yMax]] }
            M8 { lappend upper($name) [list [$box yMin] [$box yMax]] }
        }
    }

    # the vias of one whole stack from M1 to M7, bottom first, and the fill that the grid builder puts over
    # its M5 and M6 pads, without which they are not rectangles
    set fills [dict create]
    foreach box [$swire getWires] {
        set point [list [$box xCenter] [$box yCenter]]
        if {![dict exists $corners $point]} continue
        if {![$box isVia]} {
            if {[$box getWireShapeType] eq "DRCFILL"} {
                dict lappend fills $point [list [$box getTechLayer] [expr {[$box xMin] - [$box xCenter]}] \
                    [expr {[$box yMin] - [$box yCenter]}] [expr {[$box xMax] - [$box xCenter]}] \
                    [expr {[$box yMax] - [$box yCenter]}]]
            }
            continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set level [[$via getBottomLayer] getRoutingLevel]
        if {$level <= 6} { dict lappend corners $point [list $level $via] }
    }
    set stack($name) {}
    dict for {point vias} $corners {
        if {[llength $vias] == 6} {
            set stack($name) [lmap pair [lsort -integer -index 0 $vias] {lindex $pair 1}]
            set stack_fill($name) [expr {[dict exists $fills $point] ? [dict get $fills $point] : {}}]
            break
        }
    }
    if {$stack($name) eq "" || ![info exists upper_via($name)]} {
        error "no stack from M1 to M8 of $name in the grid"
    }
}

# Rail ends at each flank, keyed by the end's x, the side the rows lie on and the net.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "pktbuf_slice"} { lappend macros [$inst getBBox] }
}
set near [um 3.0]
set reach [um 2.0]
set ends [dict create]
set gaps [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        if {[$box yMax] <= [$macro yMin] - $near || [$box yMin] >= [$macro yMax] + $near} continue
        if {[$box xMax] <= [$macro xMin] && [$box xMax] > [$macro xMin] - $near} {
            set end [$box xMax]
            set side -1
        } elseif {[$box xMin] >= [$macro xMax] && [$box xMin] < [$macro xMax] + $near} {
            set end [$box xMin]
            set side 1
        } else continue
        foreach name {VDD VSS} {
            foreach y [list [$box yMin] [$box yMax]] {
                if {![info exists rails($name,$y)]} continue
                set span {}
                foreach piece $rails($name,$y) {
                    if {$end >= [lindex $piece 0] && $end <= [lindex $piece 1]} { set span $piece }
                }
                if {$span eq ""} continue
                lassign $span x0 x1
                set nearest ""
                foreach strap $straps {
                    lassign $strap net x y0 y1
                    if {$net ne $name || $y < $y0 || $y > $y1 || $x < $x0 || $x > $x1} continue
                    set gap [expr {abs($x - $end)}]
                    if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
                }
                if {$nearest eq "" || $nearest > $reach} {
                    set key [list $end $side $name]
                    dict lappend ends $key $y
                    if {$nearest eq ""} { set nearest [um 10.8] }
                    if {![dict exists $gaps $key] || $nearest < [dict get $gaps $key]} { dict set gaps $key $nearest }
                }
            }
        }
    }
}

set flank_straps 0
set flank_stacks 0
set width [um 0.544]
dict for {key ys} $ends {
    lassign $key end side name
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    # reach the nearest M8 strap of the net if none lies within the span
    set inside 0
    set closest ""
    foreach strap $upper($name) {
        lassign $strap low high
        if {$low >= $y0 && $high <= $y1} { incr inside }
        set gap [expr {abs(($low + $high) / 2 - ($y0 + $y1) / 2)}]
        if {$closest eq "" || $gap < [lindex $closest 0]} { set closest [list $gap $low $high] }
    }
    if {!$inside && $closest ne ""} {
        set y0 [expr {min($y0, [lindex $closest 1])}]
        set y1 [expr {max($y1, [lindex $closest 2])}]
    }
    set y0 [expr {max($y0 - [um 0.05], [$core yMin])}]
    set y1 [expr {min($y1 + [um 0.05], [$core yMax])}]

    # the first place inward from the end that keeps 0.75 um from every other strap and stands at least 1 um
    # closer to the end than the net's nearest stack
    set place ""
    foreach step {0.45 0.95 1.45 1.95 2.45 2.95 3.45} {
        set x [expr {$end + $side * [um $step]}]
        if {[um $step] > [dict get $gaps $key] - [um 1.0]} break
        set clear 1
        foreach strap $straps {
            lassign $strap - other low high
            if {$high > $y0 - [um 0.5] && $low < $y1 + [um 0.5] && abs($other - $x) < [um 0.75]} { set clear 0 }
        }
        if {$clear} { set place $x; break }
    }
    if {$place eq ""} {
        puts [format "no room for a %s flank strap at x = %.3f um" $name [ord::dbu_to_microns $end]]
        continue
    }

    odb::dbSBox_create $swire $m7 [expr {$place - $width / 2}] $y0 [expr {$place + $width / 2}] $y1 STRIPE 2
    lappend straps [list $name $place $y0 $y1]
    incr flank_straps
    foreach rail [array names rails $name,*] {
        set y [lindex [split $rail ,] 1]
        if {$y < $y0 || $y > $y1} continue
        foreach piece $rails($rail) {
            if {$place - [um 0.2] < [lindex $piece 0] || $place + [um 0.2] > [lindex $piece 1]} continue
            foreach via $stack($name) { odb::dbSBox_create $swire $via $place $y STRIPE }
            foreach fill $stack_fill($name) {
                lassign $fill layer left bottom right top
                odb::dbSBox_create $swire $layer [expr {$place + $left}] [expr {$y + $bottom}] \
                    [expr {$place + $right}] [expr {$y + $top}] DRCFILL 1
            }
            incr flank_stacks
        }
    }
    foreach strap $upper($name) {
        lassign $strap low high
        if {$low >= $y0 && $high <= $y1} {
            odb::dbSBox_create $swire $upper_via($name) $place [expr {($low + $high) / 2}] STRIPE
        }
    }
}
puts "FIGURE flank_straps $flank_straps stacks $flank_stacks"
