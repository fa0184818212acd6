set_thread_count 8

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
source flow/top/libraries.tcl

# DESIGN
read_verilog $::env(TOP_NETLIST)
link_design pktbuf
read_sdc $::env(TOP_SDC)

# OUTLINE
# The die follows the slice abstract: two slices side by side across the seam
# channel, and the spine between the north and south rows. Every edge lies on
# the row grid, and the east slices land on the common M3/M5 track pitch.
set block [ord::get_db_block]
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pktbuf_slice" && [regexp {u_slice(\d)$} [$inst getName] -> index]} {
        dict set slices $index $inst
    }
}
if {[dict size $slices] != 4} {
    error "expected four pktbuf_slice instances u_slice0 to u_slice3, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set row_height 0.270
set pin_pitch 0.144
set seam_channel 10.0
# The spine keeps 69 um of M2 and M4 under the 84 um handle-table macros, which
# holds the bus cut there under 60%.
set spine_height 155.0

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

set spine_bottom [snap_up $slice_height $row_height]
set spine_top [expr {$spine_bottom + [snap_up $spine_height $row_height]}]
set east_x [snap_up [expr {$slice_width + $seam_channel}] $pin_pitch]
set die_width [expr {$east_x + $slice_width}]
set die_height [expr {$spine_top + $slice_height}]

# Rows exist only in the spine, so no cell can drift into the seam channels,
# which carry the link and control wires between the north and south edges.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $spine_bottom $die_width $spine_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, spine %.3f to %.3f um, east slices at x = %.3f um" \
    $die_width $die_height $spine_bottom $spine_top $east_x]

# SLICES
# North slices are upright with their pins on the south edge; the south ones
# are mirrored so that their pins face the spine too. They stand outside the
# core, so they are set through the database rather than the macro placer.
foreach {index x y orient} [list 0 0 $spine_top R0 1 $east_x $spine_top R0 2 0 0 MX 3 $east_x 0 MX] {
    set slice [dict get $slices $index]
    $slice setOrient $orient
    $slice setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $slice setPlacementStatus FIRM
}

# HANDLE TABLE AND REFCOUNT MACROS
# The four 256x128 macros stand against the north edge of the spine in the
# west half, one mirrored pair per bank with the pin edges facing a shared
# channel. Below them a strip of the spine stays open for the buses that run
# to the seam. Their tops stay one halo below the spine edge, where the north
# slice's M3 pins above them land on M4. The refcount regfile follows east of
# them, pins toward the centre.
set table_macros {}
set refcount_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend table_macros [$inst getName] }
        fakeregfile_128x64 { lappend refcount_macros [$inst getName] }
    }
}
set table_macros [lsort -dictionary $table_macros]
if {[llength $table_macros] != 4 || [llength $refcount_macros] != 1} {
    error "expected four fakeram_256x128 and one fakeregfile_128x64, found [llength $table_macros] and [llength $refcount_macros]"
}

set macro_halo 2.16
set table_west 60.0
set pin_channel 20.0

set table_master [[$block findInst [lindex $table_macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$table_master getWidth]]
set macro_height [ord::dbu_to_microns [$table_master getHeight]]
# A strip of 8.64 um stays open between the macros' tops and the north slice's pin edge. With the macros one halo
# below that edge, the slice's read lanes that leave it over the handle table had only the halo's tracks to
# reach the pin channels, and the buses that cross the table along the edge only M6 over the macros: those nets
# detoured up to 2.5 times their length, down the channels and round the macros, and ended over the slew limit
# (17 nets of 130 to 230 um, up to 465 ps at SS). The strip is a soft placement blockage, so that global
# placement leaves it to the wires, and repair can still set buffers there.
set north_strip 8.64
set macro_top [expr {$spine_top - $macro_halo - $north_strip}]
set x $table_west
foreach {mirrored upright} $table_macros {
    place_macro -macro_name $mirrored -location [list $x [expr {$macro_top - $macro_height}]] -orientation MY
    set x [expr {$x + $macro_width + $pin_channel}]
    place_macro -macro_name $upright -location [list $x [expr {$macro_top - $macro_height}]] -orientation R0
    set x [expr {$x + $macro_width + 2 * $macro_halo}]
}

# The regfile (8.36 um) is narrower than the pitch of one net's M7 straps, so
# it is set 1 um west of a strap edge, which puts a strap of each net across it.
set strap_offset 5.4
set strap_pitch 10.8
set regfile [lindex $refcount_macros 0]
set regfile_height [ord::dbu_to_microns [[[$block findInst $regfile] getMaster] getHeight]]
set regfile_width [ord::dbu_to_microns [[[$block findInst $regfile] getMaster] getWidth]]
set strap_edge [expr {$strap_offset + ceil(($x + 1.0 - $strap_offset) / ($strap_pitch / 2)) * $strap_pitch / 2}]
place_macro -macro_name $regfile -location [list [expr {$strap_edge - 1.0}] [expr {$macro_top - $regfile_height}]] -orientation MY

foreach name [concat $table_macros $refcount_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}
set strip_west [expr {$table_west - $macro_halo}]
set strip_east [expr {$strap_edge - 1.0 + $regfile_width + $macro_halo}]
set strip [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $strip_west] [ord::microns_to_dbu [expr {$macro_top + $macro_halo}]] \
    [ord::microns_to_dbu $strip_east] [ord::microns_to_dbu $spine_top]]
$strip setSoft
puts [format "FIGURE north_strip_um %.2f from %.2f to %.2f" $north_strip $strip_west $strip_east]

# SCAN FLOPS
# The stage registers on the slices' chains stay plain flops, since they belong to those chains.
source flow/top/scan.tcl
lassign [scan_swap_own_flops $block [$block findNet scan_en] {scan_in_stage* scan_out_stage*}] swapped kept
puts "FIGURE scan_flops $swapped"
puts "FIGURE plain_stage_flops $kept"

# PORT REGISTERS
# The registers within three gates of a top port stand in a band along that
# port's pin edge, so that the whole budget outside a register is wire to the
# pin. Other cells may share the bands. Slices and SRAMs are left where they are.
proc port_registers {ports} {
    set registers {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat -levels 3]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat -levels 3]
        }
        foreach cell [get_cells -quiet -of_objects $pins] {
            set name [get_full_name $cell]
            if {$name ne "" && ![get_property $cell is_macro]} {
                lappend registers $name
            }
        }
    }
    lsort -unique $registers
}

proc port_band {block name box registers} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    foreach register $registers {
        $region addInst [$block findInst $register]
    }
    puts "FIGURE port_registers_${name} [llength $registers]"
}

set band 25.0
set seam_x [expr {($slice_width + $east_x) / 2}]
port_band $block write_ports [list 0 $spine_bottom $band $spine_top] \
    [port_registers [get_ports {wr0_* wr1_*}]]
port_band $block read_ports [list [expr {$die_width - $band}] $spine_bottom $die_width $spine_top] \
    [port_registers [get_ports {rd0_* rd1_*}]]
port_band $block link_ports [list [expr {$seam_x - 2 * $band}] [expr {$spine_top - $band}] [expr {$seam_x + 2 * $band}] $spine_top] \
    [port_registers [get_ports qm_*]]
port_band $block control_ports [list [expr {$seam_x - 2 * $band}] $spine_bottom [expr {$seam_x + 2 * $band}] [expr {$spine_bottom + $band}]] \
    [port_registers [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_in* scan_out* rst_n}]]

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID AND PINS
source flow/top/grid.tcl
source flow/top/pins.tcl

# CHECKS
report_design_area

# OUTPUTS
write_db $::env(TOP_DIR)/1_floorplan.odb
write_def $::env(TOP_DIR)/1_floorplan.def
