# The constraints of one mode as the timer reads them on the final layout. The port budgets then name their
# reference register, and the file needs no other script.
source flow/common/liberty.tcl
foreach lib $::env(VIEW_BLOCK_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
source flow/common/rc.tcl
read_spef $::env(VIEW_SPEF)

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_SDC)
