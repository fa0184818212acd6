set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/5_eco2.odb
set ::clock_tree_built 1
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
source $::env(PNR_ECO)
set reports $::env(TOP_DIR)/reports
set_routing_layers -signal M2-M7 -clock M5-M7

# EXTRACTED WIRES
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_DIR)/5_eco2.spef
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    puts "FIGURE eco3_start_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE eco3_start_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# ROUTED REPAIR
# The second round still left setup misses on the write engines' record logic and slew misses on long
# single-sink nets. This round repairs them on the routed wires and keeps a round only if it gains. Its own
# extraction reads about 8% more wire capacitance than sign-off's, so the margins stay small.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_routed 5 3 $hold_repair_options
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
foreach corner {slow fast} {
    puts "FIGURE eco3_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE eco3_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}
check_placement

# SAVE
write_db $::env(TOP_DIR)/5_eco3.odb
write_def $::env(TOP_DIR)/5_eco3.def
