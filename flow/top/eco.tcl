set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
source flow/top/clock_report.tcl
set reports $::env(TOP_DIR)/reports
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

proc route_again {report} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    return [router_violations $report]
}

# VIOLATIONS LEFT BY THE ROUTER
# Extraction refuses a layout with shorts, so the nets named in the router's last report lose their wires and
# are routed again first.
set file [open $reports/route_drc.rpt]
set named [lsort -unique [regexp -all -inline -line {net:\S+} [read $file]]]
close $file
global_route -start_incremental
set rerouted 0
foreach source $named {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
global_route -end_incremental
puts "FIGURE eco_rerouted_nets $rerouted"
set violations [route_again $reports/eco_drc_first.rpt]
puts "FIGURE eco_first_router_violations $violations"

# EXTRACTED WIRES
# Setup and hold are repaired again on the extracted wires, with the same hold margin as before.
if {$violations == 0} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(TOP_DIR)/5_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(TOP_DIR)/5_route.spef
    }
    # The constraints follow the wires, so that the port budgets count from the routed mean clock arrival.
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/routed_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/routed_hold.rpt
    foreach corner {slow fast} {
        puts "FIGURE routed_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
        puts "FIGURE routed_setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
        puts "FIGURE routed_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    }

    # Setup keeps 20 ps in hand. After the last repair the routed layout read 8.3 ps worse than the repair's
    # own estimate, and flat timing across both levels read the write ports' enables another 9 ps worse.
    global_route -start_incremental
    repair_timing -setup -skip_size_down -setup_margin 20
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin 5 {*}$hold_repair_options
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    set violations [route_again $reports/eco_drc.rpt]
}
puts "FIGURE eco_router_violations $violations"

# SAVE
write_db $::env(TOP_DIR)/5_eco.odb
write_def $::env(TOP_DIR)/5_eco.def
