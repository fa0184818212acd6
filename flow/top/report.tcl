set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/common/rc.tcl
source flow/top/clock_report.tcl
set reports $::env(TOP_DIR)/reports

# TIMING ON EXTRACTED WIRES
# The wires are extracted apart (flow/common/extract.tcl) by the engine that sign-off runs, since the layout
# tool's own extraction reads 8% more wire capacitance. The SPEF is read for each corner, since a single read
# leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_DIR)/6_final.spef
}

# CONSTRAINTS
# The constraints follow the wires, because the port budgets count from the register nearest the mean clock
# arrival. Read before them, they took a register that the routed tree clocks 15 ps earlier than sign-off's.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set reference [lindex [at_mean_arrival clk] end]

foreach corner {slow fast} {
    puts "FIGURE final_port_reference_${corner}_ps [get_full_name $reference] [format %.1f [clock_arrival $reference $corner]]"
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

# SLEW CAUSES
# Each net with a pin over its slew limit, with its driver, its routed length and where its pins lie: in the
# spine's rows, or north or south of them, in a seam channel or over a slice, where no repeater can stand.
set block [ord::get_db_block]
set core [$block getCoreArea]
set drv_file [open $reports/final_drv.rpt]
set slew_nets [dict create]
set in_slew 0
foreach line [split [read $drv_file] "\n"] {
    if {[string match "max slew*" $line]} { set in_slew 1; continue }
    if {[string match "max cap*" $line] || [string match "max fanout*" $line]} { set in_slew 0 }
    if {!$in_slew || ![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)} $line -> pin limit slew slack]} continue
    set object [get_pins -quiet $pin]
    if {$object eq ""} { set object [get_ports $pin] }
    set net_name [get_full_name [get_nets -of_objects $object]]
    if {![dict exists $slew_nets $net_name] || [dict get $slew_nets $net_name] < $slew} {
        dict set slew_nets $net_name $slew
    }
}
close $drv_file
dict for {net_name slew} $slew_nets {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
    set driver ""
    set outside 0
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} { set driver "[$inst getName] ([[$inst getMaster] getName])" } else { incr sinks }
        lassign [$iterm getAvgXY] found x y
        if {$found && ($y < [$core yMin] || $y > [$core yMax])} { incr outside }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" } else { incr sinks }
        incr outside
    }
    puts [format "FIGURE final_slew_net %s slew %.1f driver %s sinks %d length_um %.1f pins_outside_rows %d" \
        $net_name $slew $driver $sinks $length $outside]
}
puts "FIGURE final_slew_nets [dict size $slew_nets]"
report_design_area
