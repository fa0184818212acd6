# DESIGN
source flow/common/liberty.tcl
read_db $::env(RESULTS)/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The cells need 55% of the free rows; a target of 0.62 leaves the channels room for the macros' hold
# buffers and lets the placer spread the crossbar.
global_placement -timing_driven -routability_driven -density 0.62

# SCAN CHAINS
source flow/common/scan.tcl
puts "FIGURE scan_chain_lengths [scan_stitch_chains $block 8 4.0]"

# SAVE
write_db $::env(RESULTS)/2_global_place.odb
write_def $::env(RESULTS)/2_global_place.def
