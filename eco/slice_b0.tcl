# DESIGN
source flow/slice/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
source $::env(ECO_OPTIONS)
source eco/place_route.tcl
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6

# SLACK BEFORE
# The start database's own parasitics, so that the figures compare with the A0 flow's final report.
read_spef $::env(ECO_START_SPEF)
eco_slack_figures start $reports

# FUNCTIONAL PATCH
remove_fillers
set masters_before [eco_masters $block]
global_route -start_incremental
source $::env(ECO_PATCH)
global_connect
puts "FIGURE eco_new_cells [llength $eco_cells]"
puts "FIGURE eco_new_registers [llength $eco_registers]"
puts "FIGURE eco_removed_cells [llength $eco_removed]"

# PLACEMENT OF THE NEW CELLS
set new_insts [concat $eco_cells [lmap entry $eco_registers { lindex $entry 0 }]]
eco_seed_locations $new_insts
eco_legalize $block $new_insts

# CLOCK AND SCAN OF THE NEW REGISTERS
foreach entry $eco_registers {
    lassign $entry register root
    set leaf [eco_nearest_clock_leaf $block $register $root]
    [$register findITerm CLK] connect $leaf
    lappend eco_nets $leaf
    puts "eco register [$register getName] on clock leaf [$leaf getName]"
}
lappend eco_nets {*}[eco_stitch_registers $block [lmap entry $eco_registers { lindex $entry 0 }]]

# ROUTE
eco_route $block $eco_nets $new_insts $reports eco M6

# SLACK AFTER, REPAIR OF THE TOUCHED PATHS
# A repair round runs only where the patch left a miss. Setup is repaired first by sizing the new cells alone,
# with every other cell held, then with the cells of the failing paths free too, and last with buffers. Unchanged cells stay locked in
# placement, so only the repair's own buffers and resized cells move.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_eco_patch.spef
read_spef $::env(RESULTS)/5_eco_patch.spef
eco_slack_figures patched $reports
if {[sta::worst_slack -max -corner slow] < 0 || [sta::worst_slack -min -corner fast] < 0} {
    global_route -start_incremental
    set before_repair [eco_masters $block]
    set_opt_config {*}$eco_opt_config
    eco_hold_cells $block $new_insts 1
    repair_timing -setup -skip_buffering -skip_gate_cloning {*}$eco_repair_options
    puts "FIGURE eco_sized_setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
    if {[sta::worst_slack -max -corner slow] < 0} {
        repair_timing -setup {*}$eco_repair_options
        puts "FIGURE eco_buffered_setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
    }
    if {[sta::worst_slack -max -corner slow] < 0} {
        eco_hold_cells $block [concat $new_insts [eco_path_insts $block slow]] 1
        repair_timing -setup {*}$eco_repair_options
        puts "FIGURE eco_path_repaired_setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
    }
    eco_hold_cells $block $new_insts 0
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin 5 {*}$hold_repair_options
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    set changed [eco_changed_insts $block $before_repair]
    puts "FIGURE eco_repair_cells [llength $changed]"
    eco_legalize $block $changed
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [$iterm getNet] }
        }
    }
    eco_route $block $touched $changed $reports repair M6
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS)/5_eco_patch.spef
    read_spef $::env(RESULTS)/5_eco_patch.spef
    eco_slack_figures repaired $reports
}

# CELL COUNTS
eco_count_figures $block $masters_before

# SAVE
write_db $::env(RESULTS)/5_eco.odb
write_def $::env(RESULTS)/5_eco.def
