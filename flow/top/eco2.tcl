set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/5_eco.odb
set ::clock_tree_built 1
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
set reports $::env(TOP_DIR)/reports
set_routing_layers -signal M2-M7 -clock M5-M7

# EXTRACTED WIRES
# The first round's layout is extracted apart (flow/common/extract.tcl) by the engine that sign-off runs, and
# the constraints follow the wires, so that this round repairs what sign-off reads, port budgets included.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_DIR)/5_eco.spef
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/eco_setup.rpt
foreach corner {slow fast} {
    puts "FIGURE eco_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE eco_setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts "FIGURE eco_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# LAST REPAIR
# The first repair leaves a few endpoints that its route moved. They are repaired on their own with a small
# margin, so that few cells change and the route around them stays. These wires and constraints read as
# sign-off reads them (within 0.4 ps at SS and 0.1 ps at FF on commit 085aff8's layout), so the margins cover
# only the route after the repair: 10 ps of setup, against the 8.3 ps by which a routed layout read worse than
# the repair's own estimate, and 5 ps of hold.
global_route -start_incremental

# PORT BUFFERS
# The placement's setup repair can take out the buffer of an input port whose one sink stands beside it (rst_n
# and apb_presetn on the layout of commit 8e442b2). Sign-off wants a buffer between every port and its logic, so
# such a port gets one again, beside its pin.
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # A slice's pin counts as buffered, since the slice buffers its own ports. A standard cell counts only as a
    # buffer, hold buffers included.
    set loads [$net getITerms]
    set buffered 1
    foreach load $loads {
        set master [[$load getInst] getMaster]
        if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
            set buffered 0
        }
    }
    if {$buffered} continue
    if {[llength [get_clocks -quiet [$port getName]]] > 0} continue
    # The buffer stands 2 um inside the core edge nearest to the pin.
    lassign [$port getFirstPinLocation] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    set pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
        -buffer_name port_buffer_[$port getName] -net_name port_buffer_[$port getName]
    puts "port buffer restored at [$port getName]"
    incr port_buffers
}
puts "FIGURE port_buffers_restored $port_buffers"

# USEFUL SKEW
# A register whose input misses at SS, while its output and its inputs' hold keep a wide margin, takes its
# clock through one to three buffers (about 15 ps each at SS), which moves its capture later. Hold repair
# below sees the result. The buffers stand on supply points, as every clock buffer of the top does.
proc register_pin {inst port} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $port} { return $pin }
    }
    return ""
}
source flow/top/supply_points.tcl
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [regexp {^(clkbuf_|clock_|skew_)} [$inst getName]]} { supply_claim $inst }
}
set skew_buffers 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    set inst [get_property [get_property $path endpoint] instance]
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
    set count [expr {int(ceil((8.0 - [get_property $path slack]) / 15.0))}]
    set output [register_pin $inst QN]
    if {$output eq ""} { set output [register_pin $inst Q] }
    set hold [tcl::mathfunc::min {*}[lmap port {D SI} {
        set pin [register_pin $inst $port]
        expr {$pin eq "" ? 1e6 : [get_property $pin slack_min]}
    }]]
    if {$count > 3 || [get_property $output slack_max] < 25 + 15 * $count || $hold < 15 * $count} continue
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [register_pin $inst CLK] \
            -buffer_name skew_${skew_buffers} -net_name skew_${skew_buffers}
        set clock_net [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        lassign [$buffer getLocation] x y
        supply_place $buffer $x $y
        incr skew_buffers
    }
    puts "useful skew: $count buffers on the clock of [get_full_name $inst]"
}
puts "FIGURE useful_skew_buffers $skew_buffers missed_supply_points [llength $supply_misses]"
repair_timing -setup -skip_size_down -setup_margin 10
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_eco2.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $reports/eco2_drc.rpt]} {
    set file [open $reports/eco2_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "FIGURE eco2_router_violations $violations"

# SAVE
write_db $::env(TOP_DIR)/5_eco2.odb
write_def $::env(TOP_DIR)/5_eco2.def
