set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/top/clock_report.tcl
set reports $::env(TOP_DIR)/reports

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules. The SPEF is read for each corner, since a single read leaves the
# fast corner's hold a few ps off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_DIR)/6_final.spef
}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/final_hold_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/final_latency_$corner.rpt
    clock_figures final $corner $::env(SLICE_LIB_[string toupper $corner])
    puts "FIGURE final_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE final_setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts "FIGURE final_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}
set_case_analysis 0 [get_ports scan_en]
puts "FIGURE final_func_setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts "FIGURE final_func_setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_design_area
