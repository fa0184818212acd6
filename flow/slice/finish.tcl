# DESIGN
source flow/slice/corners.tcl
read_db $::env(RESULTS)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set reports $::env(RESULTS)/reports

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each gap takes
# the filler of its neighbours' threshold voltage.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect
check_placement
source checks/flow_figures.tcl
flow_figures $reports

# SAVE
# Database, DEF and netlist are written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $::env(RESULTS)/6_final.v

# TIMING ON EXTRACTED WIRES
# The SPEF is read for each corner, since a single read leaves the fast corner's hold a few ps off.
source flow/slice/clock_report.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/final_hold_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/final_latency_$corner.rpt
    clock_figures final $corner
    puts "FIGURE final_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE final_setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts "FIGURE final_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_design_area
