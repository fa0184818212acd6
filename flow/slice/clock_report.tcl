# Clock arrival at each register and macro clock pin, midway between early and late, as sign-off takes it,
# and the largest clock slew at a register over the corners loaded. A session with one corner names none.
proc clock_figures {stage {corner ""}} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] { if {[$master isBlock]} { lappend blocks [$master getName] } }
    }
    set registers {}
    set macros {}
    set slew 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell]} continue
        with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
        set arrival [expr {($early + $late) / 2}]
        if {$cell in $blocks} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set name [expr {$corner eq "" ? "${stage}_clock_ps" : "${stage}_clock_${corner}_ps"}]
    puts [format "FIGURE %s mean %.1f min %.1f max %.1f skew %.1f macros %.1f to %.1f slew %.1f" $name $mean $low $high \
        [expr {$high - $low}] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] $slew]
}
