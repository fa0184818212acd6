# Pins stand on the south edge, which faces the spine, and cross the pin strip below the core. The four 512-bit buses are interleaved bit by bit
# (wr0_data, wr1_data, rd0_out_data, rd1_out_data), bits 0 to 255 west of the middle and 256 to 511 east of it,
# so bit i enters and leaves under its own macro column of the bank with the same order. Control, reset and
# scan pins crowd the middle around clk. Pins alternate between M3 and M5 and keep clear of the M5 straps.

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc interleave {first last} {
    set pins {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend pins "wr0_data\[$i\]" "wr1_data\[$i\]" "rd0_out_data\[$i\]" "rd1_out_data\[$i\]"
    }
    return $pins
}

set west [interleave 0 255]
lappend west wr0_valid {*}[bus wr0_index 0 9] wr1_valid {*}[bus wr1_index 0 9] wr0_commit wr1_commit
lappend west rst_n inject_single inject_double scan_en {*}[bus scan_in 0 7]
set east [list rd0_valid {*}[bus rd0_index 0 9] {*}[bus rd0_tag 0 2] rd1_valid {*}[bus rd1_index 0 9]]
lappend east {*}[bus rd1_tag 0 2] rd0_grant rd1_grant
lappend east rd0_out_valid {*}[bus rd0_out_tag 0 2] rd0_out_error rd0_out_corrected
lappend east rd1_out_valid {*}[bus rd1_out_tag 0 2] rd1_out_error rd1_out_corrected {*}[bus scan_out 0 7]
lappend east {*}[interleave 256 511]

set placed [llength [concat $west $east]]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
    incr ports
}
if {$placed != $ports} { error "pin list has $placed pins, the design $ports signal ports" }

# Strap columns on M5, widened by 0.2 um, are kept free of pins on both layers.
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            lappend straps [list [expr {[ord::dbu_to_microns [$wire xMin]] - 0.2}] [expr {[ord::dbu_to_microns [$wire xMax]] + 0.2}]]
        }
    }
}
set straps [lsort -unique $straps]

# Tracks of M3 start at 0.009 um with a 0.036 um pitch, those of M5 at 0.012 um with 0.048 um.
proc free_track {x layer straps} {
    set offset [dict get {M3 0.009 M5 0.012} $layer]
    set pitch [dict get {M3 0.036 M5 0.048} $layer]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    foreach strap $straps {
        lassign $strap low high
        if {$x > $low && $x < $high} {
            set x [expr {$offset + ceil(($high - $offset) / $pitch) * $pitch}]
        }
    }
    return $x
}

# Each pin crosses the pin strip below the core, so that the top can reach it anywhere along it.
proc pin_size {layer} {
    return [list [dict get {M3 0.018 M5 0.024} $layer] $::pin_strip]
}

set middle [expr {$width / 2}]
set gap 0.4
set side 0
foreach {pins low high} [list $west 0.0 [expr {$middle - $gap}] $east [expr {$middle + $gap}] $width] {
    set count [llength $pins]
    set spacing [expr {($high - $low) / $count}]
    for {set k 0} {$k < $count} {incr k} {
        set layer [expr {($k + $side) % 2 ? "M5" : "M3"}]
        set x [free_track [expr {$low + ($k + 0.5) * $spacing}] $layer $straps]
        place_pin -pin_name [lindex $pins $k] -layer $layer -location [list $x 0] -force_to_die_boundary \
            -pin_size [pin_size $layer]
    }
    incr side
}
place_pin -pin_name clk -layer M5 -location [list [free_track $middle M5 $straps] 0] -force_to_die_boundary \
    -pin_size [pin_size M5]
