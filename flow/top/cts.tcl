set_thread_count 8

# DESIGN
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_OPTIONS)
source flow/top/clock_report.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set reports $::env(TOP_DIR)/reports

# CLOCK SINKS
# Every sink of the core clock leaves the port's net here and joins the trunk or a register cluster below.
set clock_net [$block findNet clk]
set slice_pins {}
set memory_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "pktbuf_slice"} {
        lappend slice_pins $iterm
    } elseif {[$master isBlock]} {
        lappend memory_pins $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}
puts "FIGURE clock_sinks slices [llength $slice_pins] memories [llength $memory_pins] registers [llength $register_pins]"

source flow/top/supply_points.tcl

# A buffer of the trunk, placed by hand at the supply point nearest to (x, y), in microns.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    supply_place $inst [um $x] [um $y]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_buffers $inst
    return $output
}

# Buffers from one point to another, the first at the start and then one every step or less.
proc clock_chain {name master from to step input} {
    lassign $from x0 y0
    lassign $to x1 y1
    set stages [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step))}]
    set net [clock_buffer ${name}_0 $master $x0 $y0 $input]
    for {set k 1} {$k <= $stages} {incr k} {
        set net [clock_buffer ${name}_$k $master [expr {$x0 + $k * ($x1 - $x0) / $stages}] \
            [expr {$y0 + $k * ($y1 - $y0) / $stages}] $net]
    }
    return $net
}

# TRUNK
# The clock enters at the south-west corner and crosses the south-west slice on M7, where no cell can stand.
# The trunk starts at the spine's edge above the pin and runs along the middle of the spine to the hub, the
# point between the four slice clock pins. From the hub every slice pin is 278 um away.
set trunk_buffers {}
set core [$block getCoreArea]
set spine_bottom [microns [$core yMin]]
set spine_top [microns [$core yMax]]
set step 100.0
set trunk_cell BUFx16f_ASAP7_75t_SL
set branch_cell BUFx12f_ASAP7_75t_SL

set pin_box [[$block findBTerm clk] getBBox]
set entry [list [microns [$pin_box xMin]] [expr {$spine_bottom + 0.3}]]
set hub_x 0.0
set hub_y 0.0
foreach iterm $slice_pins {
    set box [$iterm getBBox]
    set hub_x [expr {$hub_x + [microns [$box xCenter]] / [llength $slice_pins]}]
    set hub_y [expr {$hub_y + [microns [$box yCenter]] / [llength $slice_pins]}]
}
set hub [clock_chain clock_trunk $trunk_cell $entry [list $hub_x $hub_y] $step $clock_net]
puts [format "FIGURE clock_hub %.1f %.1f" $hub_x $hub_y]

# SLICE BRANCHES
# One branch a slice, ending in a driver in the spine row at the slice's clock pin.
set branches {}
foreach iterm $slice_pins {
    set name [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set x [microns [$box xCenter]]
    set y [expr {[microns [$box yCenter]] < $hub_y ? $spine_bottom + 0.3 : $spine_top - 0.6}]
    set net [clock_chain clock_$name $branch_cell [list $hub_x $hub_y] [list $x $y] $step $hub]
    $iterm connect $net
    lappend branches [list clock_${name}_0 slice $iterm]
}

# REGISTER CLUSTERS
# The top's registers are cut by x into clusters of equal count, which follow the data flow from the write
# port band in the west to the read port band in the east. Each cluster gets a tap at its centroid, reached
# from the hub by a branch of its own, and the tree builder makes the tree below each tap.
set cluster_count 6
set located {}
foreach iterm $register_pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend located [list $iterm $x $y]
}
set located [lsort -integer -index 1 $located]
set tap_nets {}
for {set c 0} {$c < $cluster_count} {incr c} {
    set members [lrange $located [expr {$c * [llength $located] / $cluster_count}] \
        [expr {($c + 1) * [llength $located] / $cluster_count - 1}]]
    set x [microns [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]]
    set y [microns [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]]
    set tap [clock_chain clock_cluster_$c $branch_cell [list $hub_x $hub_y] [list $x $y] $step $hub]
    foreach member $members { [lindex $member 0] connect $tap }
    lappend tap_nets [$tap getName]
    lappend branches [list clock_cluster_${c}_0 cluster [lmap member $members {lindex $member 0}]]
    puts [format "FIGURE clock_cluster_%d registers %d tap %.1f %.1f" $c [llength $members] $x $y]
}

# TRUNK RULE
# Trunk and branches take twice the width and spacing, which halves their resistance.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk_buffers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName] }
    }
}
assign_ndr -ndr clock_trunk -net clk
detailed_placement

# CLUSTER TREES
# The APB clock has a tree of its own from its pin. The leaves aim at 45 ps of slew at the slow corner, which
# keeps the clock pins under the 60 ps that sign-off allows at the typical one.
set tree_buffers [lmap size {BUFx4 BUFx8 BUFx12f BUFx16f} {string cat $size _ASAP7_75t_SL}]
clock_tree_synthesis -clk_nets [concat $tap_nets apb_pclk] -root_buf $branch_cell -buf_list $tree_buffers \
    -max_skew 30 -max_slew 45
report_cts -out_file $reports/cts.rpt

# Every buffer of the cluster and APB trees goes to its supply point.
set builder_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    supply_place $inst $x $y
    incr builder_buffers
}
puts "FIGURE clock_tree_builder_buffers $builder_buffers"

# SRAM CLOCKS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers around them.
# Each SRAM takes instead a leaf buffer of its own, beside its clock pins, on the net that feeds the leaf
# buffer of the nearest register, so that it is clocked with that register.
set memories {}
foreach iterm $memory_pins { dict lappend memories [[$iterm getInst] getName] $iterm }
set index 0
dict for {name iterms} $memories {
    set box [[lindex $iterms 0] getBBox]
    set best ""
    set distance 0
    foreach member $located {
        lassign $member register x y
        set gap [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $gap < $distance} {
            set best $register
            set distance $gap
        }
    }
    foreach iterm [[$best getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    set net [clock_buffer clock_memory_$index [[$leaf getMaster] getName] \
        [microns [$box xCenter]] [microns [$box yCenter]] [[$leaf findITerm A] getNet]]
    foreach iterm $iterms { $iterm connect $net }
    incr index
}
detailed_placement

# BALANCE
# Each branch is padded at its start until its registers are clocked with the latest branch. A slice's
# registers count with their insertion delay from its slow view, and clusters by a sample of their registers.
set_propagated_clock [all_clocks]
proc branch_arrival {branch} {
    lassign $branch root kind pins
    if {$kind eq "slice"} {
        set pin [sta::db_to_sta_pin $pins]
        set arrival [clock_arrival $pin slow]
        lassign [slice_insertion $::env(SLICE_LIB_SLOW) [get_property $pin slew_max]] shortest longest
        return [expr {$arrival + ($shortest + $longest) / 2}]
    }
    set times {}
    for {set i 0} {$i < [llength $pins]} {incr i 40} {
        lappend times [clock_arrival [sta::db_to_sta_pin [lindex $pins $i]] slow]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A pad adds about 20 ps at the slow corner. Counts are rounded down, since a branch that overshoots would
# take every other branch with it.
set pad_cell BUFx4_ASAP7_75t_SL
set pad_delay 22.0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap branch $branches {branch_arrival $branch}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set padded 0
    foreach branch $branches arrival $arrivals {
        set count [expr {int(($latest - $arrival) / $pad_delay)}]
        puts [format "FIGURE balance_round_%d %s %.1f pads %d" $round [lindex $branch 0] $arrival $count]
        if {$count == 0} continue
        set first [$block findInst [lindex $branch 0]]
        set input [[$first findITerm A] getNet]
        lassign [$first getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set input [clock_buffer [lindex $branch 0]_pad${round}_$k $pad_cell [microns $x] [microns $y] $input]
        }
        [$first findITerm A] connect $input
        incr padded $count
    }
    if {$padded == 0} break
    detailed_placement
}
set_dont_touch [lmap inst $trunk_buffers {$inst getName}]

# PORT BUDGETS AGAINST THE TREE
# The SDC sets the port delays against the mean clock arrival once the tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "FIGURE cts_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE cts_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}

# SETUP AND HOLD REPAIR
# Hold is repaired 5 ps past zero at both corners, so that the slices' pins keep the margin that flat timing
# takes from them. The HB delay cells, barred with the other weak cells, serve hold repair alone.
repair_timing -setup -skip_size_down
# The setup repair's buffers can leave a long wire behind a small cell; they get the placement's slew margin
# and wire length before hold is repaired.
estimate_parasitics -placement
repair_design -slew_margin 20 -max_wire_length 130
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $reports/cts_latency_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/cts_hold_$corner.rpt
    clock_figures cts $corner $::env(SLICE_LIB_[string toupper $corner])
    puts "FIGURE setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts "FIGURE setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts "FIGURE hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
}
set_case_analysis 0 [get_ports scan_en]
puts "FIGURE func_setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts "FIGURE func_setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_design_area

# SUPPLY POINT FIGURES
# The clock buffers stay locked, so that the later stages' legalization moves other cells around them.
puts [format "FIGURE clock_supply_points buffers %d mean_move_um %.2f max_move_um %.2f missed %d" \
    [llength $supply_moves] [microns [expr {[tcl::mathop::+ 0 {*}$supply_moves] / max(1, [llength $supply_moves])}]] \
    [microns [tcl::mathfunc::max 0 {*}$supply_moves]] [llength $supply_misses]]
if {[llength $supply_misses]} { puts "FIGURE clock_supply_missed [lsort $supply_misses]" }

# OUTPUTS
write_db $::env(TOP_DIR)/4_cts.odb
write_def $::env(TOP_DIR)/4_cts.def
