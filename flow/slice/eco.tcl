# DESIGN
source flow/slice/corners.tcl
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
set reports $::env(RESULTS)/reports
set_routing_layers -signal M2-M6 -clock M4-M6

# EXTRACTED WIRES
# Hold comes out a few ps under its margin once the wires are extracted, mostly at the SRAM inputs, so it is
# repaired again on the routed database. Sign-off's own extraction read the worst hold 4 ps lower than this
# flow's (1.4 against 5.2 ps at FF), so the repair aims at 9 ps for the 5 ps margin to hold there.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_route.spef
read_spef $::env(RESULTS)/5_route.spef
foreach corner {slow fast} {
    puts "FIGURE routed_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE routed_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# REPAIR
global_route -start_incremental
repair_timing -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 9 {*}$hold_repair_options
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "FIGURE eco_router_violations $violations"

# SAVE
write_db $::env(RESULTS)/5_eco.odb
write_def $::env(RESULTS)/5_eco.def
