set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/2_global_place.odb
read_sdc $::env(TOP_SDC)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7

# PORT BUFFERS
buffer_ports

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# The flow's SDC leaves the scan ports out of setup repair.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# SCAN PORT REPAIR
# The chains' pass-through ports come back for a pass that only adds and
# widens cells, so that the paths met in the first pass keep their slack.
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -setup -to [get_ports scan_out*]
estimate_parasitics -placement
repair_timing -setup -skip_size_down -skip_vt_swap -skip_buffer_removal -skip_remap -skip_pin_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(TOP_DIR)/reports
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area
puts "FIGURE setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts "FIGURE hold_wns_ps [format %.1f [sta::worst_slack -min]]"

# FIGURES WITHOUT THE SCAN PORTS
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
puts "FIGURE setup_wns_without_scan_ports_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE setup_tns_without_scan_ports_ps [format %.1f [sta::total_negative_slack -max]]"

# CUT TABLE
source flow/top/cuts.tcl

# OUTPUTS
write_db $::env(TOP_DIR)/3_place.odb
write_def $::env(TOP_DIR)/3_place.def
