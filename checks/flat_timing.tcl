# RESULTS
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

set failures 0
set items 0

proc fail {item text} {
    global failures items
    incr failures
    incr items
    puts "CHECK FAIL $item: $text"
}

proc pass {item text} {
    global items
    incr items
    puts "CHECK PASS $item: $text"
}

proc finish {} {
    global failures items corner
    if {$failures == 0 && $items > 0} {
        puts "CHECK PASS flat timing at $corner: $items items"
        exit 0
    }
    puts "CHECK FAIL flat timing at $corner: $failures of $items items"
    exit 1
}

# BARS
set setup_min_ps 0.0
set hold_min_ps 0.0
set insertion_max_ps 650.0
set hierarchy_skew_max_ps 120.0
set slice_skew_max_ps 60.0

# INPUTS
if {$corner ni {slow fast}} {
    fail inputs "corner '$corner' is neither slow nor fast"
    finish
}
set inputs [dict create \
    top_netlist $::env(FLAT_TOP_NETLIST) slice_netlist $::env(FLAT_SLICE_NETLIST) \
    top_spef $::env(FLAT_TOP_SPEF) slice_spef $::env(FLAT_SLICE_SPEF) sdc $::env(FLAT_SDC)]
set missing {}
dict for {role path} $inputs {
    if {![file readable $path]} {
        lappend missing "$role $path"
        continue
    }
    puts "INPUT $role $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]"
}
if {[llength $missing]} {
    fail inputs "cannot read [join $missing {, }]"
    finish
}
pass inputs "five files read"

# LIBRARIES
# Every cell and SRAM at the corner, and no view of the slice, which is timed from its netlist.
foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
}

# DESIGN
read_verilog [dict get $inputs top_netlist]
read_verilog [dict get $inputs slice_netlist]
link_design pktbuf
set slices [lsort [lmap cell [get_cells -filter "ref_name == pktbuf_slice"] { get_full_name $cell }]]
if {[llength $slices] == 0} {
    fail inputs "pktbuf has no pktbuf_slice instance"
    finish
}

# PARASITICS
# The kit has one set of extraction rules, so the same files serve maximum and minimum RC.
read_spef [dict get $inputs top_spef]
foreach slice $slices {
    read_spef -path $slice [dict get $inputs slice_spef]
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off,
# where a slice is a macro. The slices' clock inputs are cut while the constraints are read, so that their
# registers stay out of that mean, which they would move about 15 ps later at SS.
set slice_clock_inputs {}
foreach slice $slices {
    set net [get_nets -quiet $slice/clk]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    set leaves [lmap pin $loads { expr {[get_property $pin is_hierarchical] ? [continue] : $pin} }]
    if {[llength $leaves] == 0} {
        fail inputs "no clock input inside $slice"
        finish
    }
    lappend slice_clock_inputs {*}$leaves
}
set_disable_timing $slice_clock_inputs
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
unset_disable_timing $slice_clock_inputs
set_propagated_clock [all_clocks]

# A port load set after a SPEF is timed wrongly until the SPEF is read again.
read_spef [dict get $inputs top_spef]

# The top's constraints derate only the SRAMs that the top holds. The slice's check memories get the
# margin that the slice's own constraints give them. An empty list would derate the whole design.
set check_memories [get_lib_cells -quiet */fakeram_256x64]
if {[llength $check_memories]} {
    set_timing_derate -early -cell_delay 0.90 $check_memories
    set_timing_derate -late -cell_delay -cell_check 1.10 $check_memories
}

# ANNOTATION
# A net with loads and no parasitics would time as an ideal wire. Tie cells drive constants and need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set unknown {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        if {[string match TIE* [get_property [$driver instance] ref_name]]} continue
    } else {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        lappend unknown $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $unknown]} {
    fail annotation "[llength $unknown] unannotated drivers not found in the design, first [lindex $unknown 0]"
} elseif {[llength $bare]} {
    fail annotation "[llength $bare] loaded nets without parasitics, first [lindex $bare 0]"
} else {
    pass annotation "every loaded net has parasitics, [llength $slices] slices read with -path"
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "FIGURE flat_setup_wns_ps %s %.1f" $corner $setup_wns]
puts [format "FIGURE flat_setup_tns_ps %s %.1f" $corner $setup_tns]
puts [format "FIGURE flat_hold_wns_ps %s %.1f" $corner $hold_wns]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} \
    > $reports/hold.rpt

# Worst paths of all groups, five for each side.
foreach {side delay} {setup max hold min} {
    set ends {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
        lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
        lassign $end slack from to
        puts [format "PATH %s %s %.1f %s -> %s" $side $corner $slack $from $to]
    }
}

if {$setup_wns >= 1e29 || $hold_wns >= 1e29} {
    fail "slack $corner" "no constrained path"
    finish
}
if {$setup_wns >= $setup_min_ps} {
    pass "setup $corner" [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
} else {
    fail "setup $corner" [format "WNS %.1f ps, TNS %.1f ps, below %.0f ps" $setup_wns $setup_tns $setup_min_ps]
}
if {$hold_wns >= $hold_min_ps} {
    pass "hold $corner" [format "WNS %.1f ps" $hold_wns]
} else {
    fail "hold $corner" [format "WNS %.1f ps, below %.0f ps" $hold_wns $hold_min_ps]
}

# SLACK BY LEVEL
# Worst slack at the register and memory inputs of each level. Constant pins have no check.
proc level_of {name} {
    global slices
    foreach slice $slices {
        if {[string first "$slice/" $name] == 0} { return $slice }
    }
    return top
}

set levels [concat top $slices]
foreach level $levels {
    dict set worst $level max 1e30
    dict set worst $level min 1e30
}
foreach pin [all_registers -data_pins] {
    set level [level_of [get_full_name $pin]]
    foreach delay {max min} {
        set slack [get_property $pin slack_$delay]
        if {$slack < [dict get $worst $level $delay]} { dict set worst $level $delay $slack }
    }
}
foreach level $levels {
    foreach {delay side} {max setup min hold} {
        set slack [dict get $worst $level $delay]
        if {$slack >= 1e29} continue
        puts [format "FIGURE flat_level_%s_wns_ps %s %s %.1f" $side $corner $level $slack]
    }
}

# CLOCK ARRIVALS
# Every edge-triggered register of both levels on the core clock, and apart from them the SRAMs' clock pins.
# An arrival is taken midway between the early and the late derate, as sign-off takes it, so that the
# derates' spread does not count as skew.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) >= 1e29} { return "" }
    expr {($early + $late) / 2.0}
}

foreach level $levels {
    dict set arrivals $level {}
}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set instance [$pin instance]
    if {[get_property $instance is_macro] || [string match ICG* [get_property $instance ref_name]]} continue
    set time [arrival $pin]
    if {$time ne ""} { dict lappend arrivals [level_of [get_full_name $pin]] $time }
}
set memories {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock"] {
    set time [arrival $pin]
    if {$time ne ""} { lappend memories $time }
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
}

set handle [open $reports/clock.rpt w]
puts $handle [format "%-10s %8s %8s %8s %8s %8s" level registers min max mean skew]
set all {}
set empty {}
foreach level $levels {
    set values [dict get $arrivals $level]
    if {[llength $values] == 0} {
        lappend empty $level
        continue
    }
    lappend all {*}$values
    lassign [spread $values] low high mean skew
    puts $handle [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $level [llength $values] $low $high $mean $skew]
    puts [format "FIGURE flat_clock_level_ps %s %s registers %d min %.1f max %.1f mean %.1f skew %.1f" \
        $corner $level [llength $values] $low $high $mean $skew]
    dict set skews $level $skew
}
if {[llength $memories]} {
    lassign [spread $memories] low high
    puts $handle [format "%-10s %8d %8.1f %8.1f" memories [llength $memories] $low $high]
    puts [format "FIGURE flat_clock_memories_ps %s count %d min %.1f max %.1f" $corner [llength $memories] $low $high]
}
close $handle
report_clock_latency -digits 1 >> $reports/clock.rpt

if {[llength $empty]} {
    fail clock "no clocked register found in [join $empty {, }]"
    finish
}
lassign [spread $all] low high mean skew
puts [format "FIGURE flat_clock_insertion_ps %s max %.1f min %.1f mean %.1f registers %d" $corner $high $low $mean [llength $all]]
puts [format "FIGURE flat_clock_skew_ps %s hierarchy %.1f" $corner $skew]

if {$high <= $insertion_max_ps} {
    pass "insertion $corner" [format "%.1f ps at most, %.1f ps least, %.1f ps mean" $high $low $mean]
} else {
    fail "insertion $corner" [format "%.1f ps, over %.0f ps" $high $insertion_max_ps]
}
if {$skew <= $hierarchy_skew_max_ps} {
    pass "hierarchy skew $corner" [format "%.1f ps over %d registers" $skew [llength $all]]
} else {
    fail "hierarchy skew $corner" [format "%.1f ps, over %.0f ps" $skew $hierarchy_skew_max_ps]
}
foreach slice $slices {
    set skew [dict get $skews $slice]
    if {$skew <= $slice_skew_max_ps} {
        pass "slice skew $corner $slice" [format "%.1f ps" $skew]
    } else {
        fail "slice skew $corner $slice" [format "%.1f ps, over %.0f ps" $skew $slice_skew_max_ps]
    }
}

finish
