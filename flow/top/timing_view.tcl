# One corner a session: with two loaded, the fast view would take the slow clock-to-output.
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(VIEW_SLICE_LIB)] {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
source flow/common/rc.tcl
read_spef $::env(VIEW_SPEF)

# The port budgets count from the register nearest the mean clock arrival, so the constraints follow the wires.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# CLOCK AT THIS CORNER
source flow/top/clock_report.tcl
clock_figures view $corner $::env(VIEW_SLICE_LIB)

# VIEW
write_timing_model -corner $corner -library_name pktbuf_$corner $::env(VIEW_LIB)
