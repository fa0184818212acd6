foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set option($key) $value
}
foreach key {top files sdc libs lefs dont_use out reports} {
    if {![info exists option($key)]} { error "synth.tcl: $key=... is missing" }
}
file mkdir $option(reports)

# SETTINGS
set threads 8
if {[info exists option(threads)]} { set threads $option(threads) }
set_thread_count $threads

# Registers pair by name with the RTL, so the sign-off register check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LIBRARIES
# LVT comes first and sets the flip-flops and the time unit, the macros' Liberty comes last.
read_lef $option(lefs)
read_liberty -dont_use $option(dont_use) $option(libs)

# DESIGN
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $option(top) $sources
link_design $option(top)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# BUILD
synthesize -effort medium
write_netlist -flat $option(out)
write_register_record -flat $option(reports)/registers.tsv

# REPORTS
report_results > $option(reports)/results.rpt
report_cell_usage -flat > $option(reports)/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $option(reports)/paths.rpt
report_wns > $option(reports)/wns.rpt
report_tns >> $option(reports)/wns.rpt
