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
set width $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO ROW
# Eighteen columns in nine mirrored pairs. Banks 0 and 1 fill the west half and banks 2 and 3 the east half,
# each bank four data columns, with the two check macros of a half stacked in the column between its banks.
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
    set half [expr {$bank / 2}]
    set odd [expr {$bank % 2}]
    if {$check ne ""} {
        set column [expr {9 * $half + 4}]
        set level $odd
    } else {
        set column [expr {9 * $half + 5 * $odd + $data}]
        set level 0
    }
    lappend macros [list $inst $column $level]
}
if {[llength $macros] != 20} { error "expected 20 macros, found [llength $macros]" }

# The macros' M4 pins sit on the M4 track grid when their origin is a multiple of 0.048 um, and rows
# are 0.27 um, so the row starts on a multiple of 2.16 um, as high as the outline allows.
set row_bottom [expr {floor(($height - 84.0) / 2.16) * 2.16}]

# Mirrored columns round up to the site grid and the others round down, so that neighbours never overlap.
foreach macro $macros {
    lassign $macro inst column level
    set pair [expr {$column / 2}]
    if {$column % 2 == 0} {
        set x [expr {ceil($pair * $pair_pitch / $site_width - 1e-6) * $site_width}]
        set orientation MY
    } else {
        set x [expr {floor((($pair + 1) * $pair_pitch - $macro_width) / $site_width + 1e-6) * $site_width}]
        set orientation R0
    }
    set y [expr {$row_bottom + 42.0 * $level}]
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
