# Arrival of the core clock's rising edge at a clock pin, midway between early and late, as sign-off takes it.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Insertion delay inside the slice from the clock tree path tables of its timing view: the shortest and the
# longest rise at the given slew, interpolated.
proc slice_insertion {library slew} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set index [split $index ,]
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    set result {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)}]
        regexp $pattern $clock_pin -> values
        set values [split $values ,]
        set i 1
        while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $result
}

# Clock figures of the whole hierarchy at one corner: the top's registers, the SRAM clock pins, and each
# slice's registers as its pin arrival plus the insertion from its view. Skew and insertion count both levels.
proc clock_figures {stage corner slice_library} {
    set registers {}
    set slew 0
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        lappend registers $arrival
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set memories {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
        lappend memories [clock_arrival $pin $corner]
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "FIGURE %s_clock_%s_ps registers mean %.1f min %.1f max %.1f skew %.1f memories %.1f to %.1f slew %.1f" \
        $stage $corner $mean $low $high [expr {$high - $low}] \
        [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] $slew]

    foreach slice [get_cells -filter "ref_name == pktbuf_slice"] {
        set pin [get_pins [get_full_name $slice]/clk]
        set arrival [clock_arrival $pin $corner]
        lassign [slice_insertion $slice_library [get_property $pin slew_max]] shortest longest
        set low [expr {min($low, $arrival + $shortest)}]
        set high [expr {max($high, $arrival + $longest)}]
        puts [format "FIGURE %s_clock_%s_ps %s pin %.1f registers %.1f to %.1f" $stage $corner \
            [get_full_name $slice] $arrival [expr {$arrival + $shortest}] [expr {$arrival + $longest}]]
    }
    puts [format "FIGURE %s_clock_%s_ps hierarchy skew %.1f insertion %.1f" $stage $corner [expr {$high - $low}] $high]
}
