# DESIGN
source flow/slice/corners.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
set reports $::env(RESULTS)/reports

# ROUTING LAYERS
# M7 and above belong to the top. Clock trunks keep to M4 to M6, which the tree's estimates assumed.
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Hold keeps the same 5 ps margin as after the tree. Moved and new cells are routed again incrementally.
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "FIGURE groute_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE groute_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/groute_setup.rpt
foreach corner {slow fast} {
    puts "FIGURE groute_repaired_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE groute_repaired_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check counts nothing and no diode goes in.
puts "FIGURE antenna_violations [check_antennas -report_file $reports/antenna.rpt]"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "FIGURE router_violations $violations"

# SAVE
write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
