set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
source flow/top/clock_report.tcl
set reports $::env(TOP_DIR)/reports
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals take M2 to M7, and M7 runs over the slices, which keep to M6. The clock trunk takes M5 to M7, since
# it crosses the south-west slice on M7 and the tree's estimates assumed the upper layers.
set_routing_layers -signal M2-M7 -clock M5-M7

# V1 KEEP-OUTS
# The deck keeps bare V1 cuts 30 nm apart corner to corner (V1.S.3), which the router's technology file does not
# hold. The grid's stack vias have an M2 end-cap, which takes their cuts out of that rule. Each also gets a V1
# obstruction 30 nm wider on every side, so that a signal cut outside it stands at least 38 nm from the stack's
# cut. The router does not hold every obstruction, so they are a second guard only, and 60 nm around twice as
# many stacks would shut in more cell pins. The finish stage takes them out again.
set v1 [[ord::get_db_tech] findLayer V1]
set margin [ord::microns_to_dbu 0.03]
set keepouts 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            odb::dbObstruction_create $block $v1 [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
                [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]
            incr keepouts
        }
    }
}
puts "FIGURE v1_keepouts $keepouts"

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "FIGURE groute_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE groute_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# REPAIR ON GLOBAL ROUTES
# Hold keeps the 5 ps margin of the tree stage. Moved and new cells are routed again incrementally.
# Design rules are not repaired again here: on these estimates repair_design buffered the long buses for slew
# and took the worst slack from -94 to -519 ps, which the timing repair then had to win back.
global_route -start_incremental
repair_timing -setup -skip_size_down
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/groute_hold.rpt
foreach corner {slow fast} {
    clock_figures groute $corner $::env(SLICE_LIB_[string toupper $corner])
    puts "FIGURE groute_repaired_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE groute_repaired_setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts "FIGURE groute_repaired_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check counts nothing and no diode goes in.
puts "FIGURE antenna_violations [check_antennas -report_file $reports/antenna.rpt]"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "FIGURE router_violations $violations"

# OUTPUTS
write_db $::env(TOP_DIR)/5_route.odb
write_def $::env(TOP_DIR)/5_route.def
