# DESIGN
source flow/common/liberty.tcl
read_db $::env(RESULTS)/2_global_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
buffer_ports

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area
puts "FIGURE setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts "FIGURE hold_wns_ps [format %.1f [sta::worst_slack -min]]"

# The flow leaves scan_en free, so its tree leads the setup report. Functional paths are reported apart.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout} -digits 1 > $reports/place_setup_func.rpt
puts "FIGURE func_setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE func_setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
unset_case_analysis [get_ports scan_en]

# SAVE
write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
