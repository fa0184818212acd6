# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL CENTERS
# Each channel lies between the pin edges of a mirrored macro (MY, pins on its east edge) and the unmirrored
# macro east of it.
set east_edges {}
set west_edges {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    if {[$inst getOrient] eq "MY"} {
        lappend east_edges [[$inst getBBox] xMax]
    } else {
        lappend west_edges [[$inst getBBox] xMin]
    }
}
set west_edges [lsort -integer -unique $west_edges]
set centers {}
foreach east [lsort -integer -unique $east_edges] {
    foreach west $west_edges {
        if {$west > $east} break
    }
    lappend centers [expr {($east + $west) / 2}]
}

# CORE GRID
# Rails on M1 and M2 along the rows, M5 straps in VDD-VSS pairs and M6 straps every 10.8 um that are also the
# supply pins. M6 is the main horizontal layer over the macros, so its straps are kept sparse. They start
# 2.7 um above the pin edge, below the core's lowest row plus 0.54 um, where the top's straps meet them.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 pairs repeat eight times per macro pair, about every 5.4 um, and stand half a pitch either side of
# every channel center. Each 7.9 um channel row then meets two straps of each supply, 1.2 um in from its ends,
# and no strap comes near a macro's pin edge.
set strap_width 0.12
set strap_spacing 0.36
set pairs [expr {8 * ([llength $centers] - 1)}]
set strap_pitch [ord::dbu_to_microns [expr {round(double([lindex $centers end] - [lindex $centers 0]) / $pairs)}]]
set first_pair [expr {[ord::dbu_to_microns [lindex $centers 0]] - $strap_pitch / 2}]
set strap_offset [expr {fmod($first_pair - ($strap_width + $strap_spacing) / 2, $strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.54
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros bring their supplies as M4 bars across their width, which the M5 straps pick up.
define_pdn_grid -name sram -macro -cells {fakeram_.*} -halo {0.972 1.08 0.972 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SRAM PIN CLEARANCE
# The via generator does not check the SRAMs' signal pins. A strap that crosses a macro close to its pin edge
# gets a via whose M4 pad stands within the M4 spacing (0.04 um) of a pin, and every such shape is counted.
set clearance [ord::microns_to_dbu 0.04]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set column [list [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] \
        [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] \
        [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] \
        [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]]
    lappend sram_pins $column $pins
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
}

set near_pins 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            set shapes {}
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                lassign [$wire getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M4"} continue
                    lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[[$wire getTechLayer] getName] eq "M4"} {
                lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
            foreach shape $shapes {
                foreach {column pins} $sram_pins {
                    if {[gap $shape $column] >= $clearance} continue
                    foreach pin $pins {
                        if {[gap $shape $pin] < $clearance} {
                            incr near_pins
                            break
                        }
                    }
                }
            }
        }
    }
}
puts "FIGURE sram_pin_edge_vias $near_pins"
