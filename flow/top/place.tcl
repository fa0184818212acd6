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
# A fifth of the slew limit is kept in hand. The long single-sink nets that the repairs leave in the spine came
# out of extraction at 0.19 to 0.25 fF a micron against the estimate's 0.17, and their routes detour, so nets
# repaired to the limit here ended 20 to 50% over it (34 nets, up to 480 ps at SS). The margin alone did not
# cure them: in the next layout 28 nets of 157 to 263 um, read lanes out of the north-west slice among them,
# still ended over the limit (up to 558 ps). So no wire runs longer than 130 um without a buffer, whatever
# slew the estimate gives it.
set max_wire_um 130
estimate_parasitics -placement
repair_design -slew_margin 20 -max_wire_length $max_wire_um
detailed_placement

# SETUP REPAIR
# The repair sizes cells down for area at its end, which left BUFx2 strings on long bus wires 80 ps short in
# one run. The spine has room to spare, so no cell is sized down.
estimate_parasitics -placement
repair_timing -setup -skip_size_down
detailed_placement

# The timing repair's new buffers get the same margin.
estimate_parasitics -placement
repair_design -slew_margin 20 -max_wire_length $max_wire_um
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

# FUNCTIONAL MODE
# The functional mode holds scan_en low, and times every port with its budget, the scan ports included.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -digits 1 > $reports/place_setup_func.rpt
puts "FIGURE func_setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE func_setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
unset_case_analysis [get_ports scan_en]

# CUT TABLE
source flow/top/cuts.tcl

# OUTPUTS
write_db $::env(TOP_DIR)/3_place.odb
write_def $::env(TOP_DIR)/3_place.def
