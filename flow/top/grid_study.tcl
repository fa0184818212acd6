foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(STUDY_SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(STUDY_DEF)
puts "FIGURE study_def [lindex [exec sha256sum $::env(STUDY_DEF)] 0]"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(STUDY_OUT)

# RESISTANCES
# The kit's set_layer_rc values are per micron of a minimum-width wire and per cut, so each layer's is taken
# times its minimum width for a sheet resistance. The kit gives none for M8 and M9, which take M7's.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc [read $file]
close $file
foreach {- layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    set object [$tech findLayer $layer]
    $object setResistance [expr {$kohms * 1000.0 * [ord::dbu_to_microns [$object getWidth]]}]
}
foreach {- layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $layer] getResistance] <= 0} { error "no resistance for $layer in setRC.tcl" }
}

# POWER
set file [open $::env(STUDY_SLICE_REPORT)]
set report [read $file]
close $file
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report - slice_mw]} { error "no power_mw in $::env(STUDY_SLICE_REPORT)" }
# Cells take their power from a sign-off report of this layout or an earlier one. A cell that the report does
# not name, such as a buffer that a later repair made, takes the mean power of its cell type in the report.
set file [open $::env(STUDY_POWER)]
set header [split [gets $file] \t]
set column [lsearch -exact $header total_w]
set type_column [lsearch -exact $header cell]
if {$column < 0 || $type_column < 0} { error "no cell or total_w column in $::env(STUDY_POWER)" }
set listed 0.0
set missing 0.0
set powered [dict create]
set type_sum [dict create]
set type_count [dict create]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set type [lindex $fields $type_column]
    set watts [lindex $fields $column]
    dict set type_sum $type [expr {[dict exists $type_sum $type] ? [dict get $type_sum $type] + $watts : $watts}]
    dict incr type_count $type
    if {$watts <= 0} { continue }
    set listed [expr {$listed + $watts}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} {
        set missing [expr {$missing + $watts}]
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    dict set powered [$inst getName] 1
}
close $file
# A report of another design would place little of its power here.
if {$listed <= 0 || $missing > 0.5 * $listed} {
    error [format "%.3f of %.3f mW of the power report is on instances not in the layout" [expr {$missing * 1e3}] [expr {$listed * 1e3}]]
}
set estimated 0.0
set estimated_cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getName]
    if {[dict exists $powered [$inst getName]] || ![dict exists $type_sum $type]} continue
    set watts [expr {[dict get $type_sum $type] / [dict get $type_count $type]}]
    if {$watts <= 0} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set estimated [expr {$estimated + $watts}]
    incr estimated_cells
}
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pktbuf_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
        incr slices
    }
}
puts [format "FIGURE study_power_w cells %.4f of %.4f listed, %.4f estimated on %d cells by type, slices %d at %.2f mW" \
    [expr {$listed - $missing}] $listed $estimated $estimated_cells $slices $slice_mw]

# GRID
if {[info exists ::env(STUDY_GRID)] && $::env(STUDY_GRID) ne ""} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
    }
    set strap_pitch 10.8
    set strap_offset 5.4
    source $::env(STUDY_GRID)
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv
    set file [open $out/$name.voltage.csv]
    gets $file
    set worst 0.0
    set worst_cell 0.0
    set over 0
    set count 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst - layer x y volts
        set drop [expr {$name eq "VDD" ? 0.7 - $volts : $volts}]
        set pct [expr {$drop / 0.7 * 100}]
        if {$pct > $worst} { set worst $pct; set where "$inst ($x, $y)" }
        set object [$block findInst $inst]
        if {$object eq "NULL"} { set object [$block findInst [string map {\\ {}} $inst]] }
        if {$object eq "NULL"} { error "no instance $inst of the voltage file in the layout" }
        set master [$object getMaster]
        if {[$master isBlock]} { continue }
        incr count
        if {$pct > 2.0} { incr over }
        if {$pct > $worst_cell} { set worst_cell $pct; set where_cell "$inst ($x, $y)" }
    }
    close $file
    puts [format "FIGURE study_drop_%s_pct %.2f at %s" $name $worst $where]
    puts [format "FIGURE study_cell_drop_%s_pct %.2f at %s; %d of %d cell pins over 2%%" $name $worst_cell $where_cell $over $count]
}
