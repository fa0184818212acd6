# DESIGN
source flow/slice/corners.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# DAMAGE
# The constraints lose the read ports' output delays and gain an exception on a port that does not exist. One
# routed net loses its wires, one tap cell its ground, and one macro moves onto its neighbour.
set file [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^set_output_delay .*\$read_outputs$} [read $file] {}]
close $file
set file [open $::env(REPORTS)/damaged.sdc w]
puts $file $constraints
puts $file {set_false_path -from [get_ports no_such_port]}
close $file
read_sdc $::env(REPORTS)/damaged.sdc
set_propagated_clock [all_clocks]
odb::dbWire_destroy [[$block findNet [get_full_name [get_nets -of_objects [get_ports wr0_valid]]]] getWire]
foreach iterm [[$block findInst tap_1] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm disconnect }
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set first [lindex $macros 0]
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation {*}[$first getLocation]

source checks/flow_figures.tcl
flow_figures $::env(REPORTS)
