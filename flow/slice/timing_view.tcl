# One corner a session: with two loaded, the fast view would take the slow clock-to-output.
source flow/common/liberty.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $::env(RESULTS)/6_final.spef

# CLOCK AT THIS CORNER
source flow/slice/clock_report.tcl
clock_figures view_$corner

# VIEW
file mkdir $::env(RESULTS)/abstract
write_timing_model -library_name pktbuf_slice_$corner $::env(RESULTS)/abstract/pktbuf_slice_$corner.lib
