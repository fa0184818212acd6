set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/1_floorplan.odb
read_sdc $::env(TOP_SDC)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7

# GLOBAL PLACEMENT
# The spine is mostly wires: its cells fill about a tenth of the rows. A
# target density of 0.5 keeps each unit's cells close around its registers
# instead of smearing them over the whole spine.
global_placement -timing_driven -routability_driven -density 0.5

# SCAN CHAINS
# Chains are stitched on the placed flops, and the detailed placement that follows sees their wires.
source flow/top/scan.tcl
set block [ord::get_db_block]
puts "FIGURE scan_chain_lengths [scan_stitch_chains $block 8 4.0]"

# OUTPUTS
write_db $::env(TOP_DIR)/2_global_place.odb
write_def $::env(TOP_DIR)/2_global_place.def
