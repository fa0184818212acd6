# DESIGN
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# A layout read from DEF has no resistance on its cut layers, and the extraction takes the vias as shorts. They
# get the platform's values from its setRC.tcl, in kilohm there and in ohm here.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc [read $file]
close $file
set tech [ord::get_db_tech]
foreach {- layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    if {[[$tech findLayer $layer] getResistance] <= 0} { error "no resistance for $layer in setRC.tcl" }
}

# EXTRACTION
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
