set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/5_eco2.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each gap takes
# the filler of its neighbours' threshold voltage.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect
check_placement
source checks/flow_figures.tcl
flow_figures $::env(TOP_DIR)/reports

# V1 KEEP-OUTS
# The routing stage's obstructions served the router alone.
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "FIGURE v1_keepouts_removed $removed"

# NET NAMES
# Each trunk buffer of the clock tree and its output net share one name, which a Verilog netlist can't hold.
# Such nets take "_clk" after the name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_clk
        incr renamed
    }
}
puts "FIGURE renamed_nets $renamed"

# OUTPUTS
# Extraction, in the report stage, drops the router's patches, so the outputs are written here.
write_db $::env(TOP_DIR)/6_final.odb
write_def $::env(TOP_DIR)/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $::env(TOP_DIR)/6_final.v
report_design_area
