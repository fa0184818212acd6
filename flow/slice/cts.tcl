# DESIGN
source flow/slice/corners.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)

# UNUSED SCAN OUTPUT DRIVERS
# Synthesis ties each scan_out[k] low through a buffer. Stitching joins the port to its chain and leaves that
# buffer driving a net of the port's name with no load, which a netlist written from the layout reads as a
# second driver of the port. Those buffers go, and so does the tie cell once nothing else reads it.
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
    set stale [$block findNet [$port getName]]
    if {[$port getIoType] ne "OUTPUT" || $stale eq "NULL" || $stale eq [$port getNet]} continue
    set drivers [lmap iterm [$stale getITerms] { $iterm getInst }]
    if {[llength $drivers] != 1} continue
    set buffer [lindex $drivers 0]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set source [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $stale
    incr removed
    set readers [lmap iterm [$source getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $readers] == 0} {
        foreach iterm [$source getITerms] { odb::dbInst_destroy [$iterm getInst]; incr removed }
        odb::dbNet_destroy $source
    }
}
puts "FIGURE unused_scan_output_cells $removed"

# CLOCK TREE
# The root is the clk pin in the middle of the south edge, and the farthest registers sit 300 um away at the
# north corners. LVT buffers gave a mean insertion of 255 ps at SS, so the tree is built from SLVT buffers
# (about 230 ps), which adds about 600 cells to the SLVT count.
# Each bank's clock gate drives its five macros and about 1,680 registers. The tree gives every macro a leaf
# buffer of its own under the bank's register branches, so the macros are balanced with the registers and no
# separate macro tree forms. The clock figures in the reports give the macros' arrival beside the registers'.
# Skew is bounded at 30 ps, or the builder trades it for slack.
set tree_buffers [lmap size {BUFx4 BUFx8 BUFx12f BUFx16f} { string cat $size _ASAP7_75t_SL }]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_buffers -max_skew 30
report_cts -out_file $::env(RESULTS)/reports/cts.rpt

# PORT BUDGETS AGAINST THE TREE
# The SDC sets the port delays against the mean clock arrival once the tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "FIGURE cts_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE cts_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# SETUP AND HOLD REPAIR
# Hold is repaired 5 ps past zero at both corners, because hold inside the slice reads 4 to 6 ps worse in
# the flat timing of the top. The macros' own 50 ps hold comes from their Liberty.
# The platform bars the HB delay cells with the other weak cells. Freed for hold repair alone, they need about
# 40% fewer cells than buffers, most of them in the channels at the macro pins.
repair_timing -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement

# REPORTS
source flow/slice/clock_report.tcl
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $reports/cts_latency_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/cts_hold_$corner.rpt
    clock_figures cts $corner
    puts "FIGURE setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts "FIGURE hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_design_area

# SAVE
write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
