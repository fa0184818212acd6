# DESIGN
source flow/top/libraries.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
source $::env(ECO_OPTIONS)
source eco/place_route.tcl
set block [ord::get_db_block]
set reports $::env(TOP_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M5-M7

# SLACK BEFORE
# The A0 top's parasitics as its report read them, with the B0 slice's views. The constraints follow the wires,
# as in the A0 report, because the port budgets count from the register nearest the mean clock arrival.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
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

# PORT BUFFERS
# Sign-off wants a buffer between every port and its logic. An input that the patch connects straight to new logic
# (apb_pwdata[4], which A0 leaves unread) gets one beside its pin, 2 um inside the core edge, as in the A0 top's
# second ECO round.
set port_buffers {}
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [get_clocks -quiet [$port getName]]] > 0} continue
    set loads [$net getITerms]
    set buffered 1
    foreach load $loads {
        set master [[$load getInst] getMaster]
        if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
            set buffered 0
        }
    }
    if {$buffered} continue
    lassign [$port getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$port getName] _]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins [lmap load $loads {sta::db_to_sta_pin $load}] \
        -location [list $x $y] -buffer_name $name -net_name $name
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    lappend port_buffers $buffer
    lappend eco_nets $net [[lindex $loads 0] getNet]
    puts "port buffer at [$port getName]: [$buffer getName]"
}
puts "FIGURE eco_port_buffers [llength $port_buffers]"
eco_legalize $block [concat $new_insts $port_buffers]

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
eco_route $block $eco_nets [concat $new_insts $port_buffers] $reports eco M7

# SLACK AFTER, REPAIR OF THE TOUCHED PATHS
# As in the slice: the new cells are sized first with every other cell held, then the cells of the failing
# paths are freed, and buffers come next. The top's report, after the repaired nets are routed again, read the
# slice inputs up to 12 ps worse than the layout tool's own extraction before routing (-1.4 ps against 10.7 on
# u_slice1/rd1_index), so setup aims at 20 ps, and the cells of the paths under that margin are sized up last.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/5_eco_patch.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_DIR)/5_eco_patch.spef
}
eco_slack_figures patched $reports
set setup_target 20
if {[sta::worst_slack -max -corner slow] < $setup_target || [sta::worst_slack -min -corner fast] < 0} {
    global_route -start_incremental
    set before_repair [eco_masters $block]
    set_opt_config {*}$eco_opt_config
    eco_hold_cells $block $new_insts 1
    repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_gate_cloning {*}$eco_repair_options
    puts "FIGURE eco_sized_setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
    if {[sta::worst_slack -max -corner slow] < $setup_target} {
        eco_hold_cells $block [concat $new_insts [eco_path_insts $block slow]] 1
        repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_gate_cloning {*}$eco_repair_options
        puts "FIGURE eco_path_sized_setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
    }
    if {[sta::worst_slack -max -corner slow] < $setup_target} {
        repair_timing -setup -setup_margin $setup_target {*}$eco_repair_options
        puts "FIGURE eco_buffered_setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
    }
    if {[sta::worst_slack -max -corner slow] < $setup_target} {
        eco_hold_cells $block [concat $new_insts [eco_path_insts $block slow $setup_target]] 1
        repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_gate_cloning -skip_size_down {*}$eco_repair_options
        puts "FIGURE eco_margin_sized_setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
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
    eco_route $block $touched $changed $reports repair M7
}

# CELL COUNTS
eco_count_figures $block $masters_before

# SAVE
# Named as the A0 top's last repair round, so that the A0 finish and report stages read it.
write_db $::env(TOP_DIR)/5_eco2.odb
write_def $::env(TOP_DIR)/5_eco2.def
