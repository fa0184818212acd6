# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
source flow/common/liberty.tcl
read_verilog $::env(NETLIST)
link_design pktbuf_slice
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set block [ord::get_db_block]

# OUTLINE
# The core leaves a strip of eight rows along the south edge to the pins. The pins run across it, and the slice
# keeps M4 and M6 out of it, so that the top can turn its wires into the pins there: with the core reaching the
# pin edge, the top's vias onto pins 0.18 um apart met the slice's obstruction and each other.
set width $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)
set pin_strip 2.16
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $pin_strip $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
# The blockage stops 0.108 um short of the core, where the vias of the lowest rail stand.
foreach layer {M4 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        0 0 [ord::microns_to_dbu $width] [ord::microns_to_dbu [expr {$pin_strip - 0.108}]]
}

# MACRO ROW
# Eighteen columns in nine mirrored pairs, ordered by data bits rather than by bank. Data macro m of every bank
# holds bits 128m to 128m+127, whose pins stand below it, so the four macros m of banks 0 to 3 stand side by side:
# m = 0 in columns 0 to 3, m = 1 in 4 to 7, m = 2 in 10 to 13 and m = 3 in 14 to 17. The check macros, which every
# lane of a bank reaches, are stacked two to a column in columns 8 and 9, in the middle. A line then goes only to
# the macros above its own pins. Ordered by bank, about 2,300 wires crossed the middle and the slice did not route.
# Even columns are mirrored so that their pins face the channel shared with the odd column to their east.
set macro_width 16.72
set pair_pitch [expr {$width / 9}]
set site_width 0.054
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_bank\[(\d)\]\.u_bank\.(?:g_data_macro\[(\d)\]|(u_check_sram))} $name -> bank data check]} {
        error "unexpected macro $name"
    }
    if {$check ne ""} {
        set column [expr {8 + $bank / 2}]
        set level [expr {$bank % 2}]
    } else {
        set column [expr {4 * $data + $bank + ($data >= 2 ? 2 : 0)}]
        set level 0
    }
    lappend macros [list $inst $column $level]
}
if {[llength $macros] != 20} { error "expected 20 macros, found [llength $macros]" }

# The macros' M4 pins sit on the M4 track grid when their origin is a multiple of 0.048 um, and rows
# are 0.27 um, so the row starts on a multiple of 2.16 um, as high as the outline allows. A stacked macro
# stands 0.192 um above the one below it, because the router cannot reach the pins next to an abutment
# without breaking the wide-metal spacing of M4 (0.072 um) to the other macro.
set stack_gap 0.192
set row_bottom [expr {floor(($height - 84.0 - $stack_gap) / 2.16) * 2.16}]

# Mirrored columns round up to the site grid and the others round down. Back-to-back columns keep at least
# two sites apart for the same M4 spacing, except at the outline.
foreach macro $macros {
    lassign $macro inst column level
    set pair [expr {$column / 2}]
    if {$column % 2 == 0} {
        set left [expr {$pair * $pair_pitch + ($pair > 0 ? $site_width : 0)}]
        set x [expr {ceil($left / $site_width - 1e-6) * $site_width}]
        set orientation MY
    } else {
        set right [expr {($pair + 1) * $pair_pitch - ($pair < 8 ? $site_width : 0)}]
        set x [expr {floor(($right - $macro_width) / $site_width + 1e-6) * $site_width}]
        set orientation R0
    }
    set y [expr {$row_bottom + (42.0 + $stack_gap) * $level}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    dict set column_x $column $x
}
set channels [lmap pair {0 1 2 3 4 5 6 7 8} {
    expr {[dict get $column_x [expr {2 * $pair + 1}]] - [dict get $column_x [expr {2 * $pair}]] - $macro_width}
}]
set narrowest [tcl::mathfunc::min {*}$channels]
puts "FIGURE narrowest_channel_um [format %.3f $narrowest]"
puts "FIGURE macro_row_bottom_um [format %.2f $row_bottom]"

# ROWS AND TAPS
# The halo keeps rows 0.97 um from the pin edges and four rows below the macro row.
cut_rows -halo_width_x 0.972 -halo_width_y 1.08 -row_min_width 1.08

# Channel rows are under 14 um wide and tapcell leaves them out, so every row piece gets its taps here: one at
# each end and one every 45 um between, which keeps every cell within 30 um of a tap.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [$tap_master getWidth]
set tap_pitch [ord::microns_to_dbu 45.0]
set site [ord::microns_to_dbu $site_width]
set taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [$box xMin]
    set right [expr {[$box xMax] - $tap_width}]
    set places [list $left]
    for {set x [expr {$left + $tap_pitch}]} {$x < $right - $tap_pitch / 3} {incr x $tap_pitch} {
        lappend places [expr {$left + (($x - $left) / $site) * $site}]
    }
    if {$right > $left} { lappend places $right }
    foreach x $places {
        set tap [odb::dbInst_create $block $tap_master "tap_[incr taps]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIRM
    }
}
puts "FIGURE taps $taps"

# POWER GRID
source flow/slice/power_grid.tcl

# PINS
source flow/slice/pins.tcl

# SCAN FLOPS
source flow/common/scan.tcl
puts "FIGURE scan_flops [scan_swap_flops $block [$block findNet scan_en]]"

# REPORT AND SAVE
report_design_area
write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
