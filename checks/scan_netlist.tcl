read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)
source checks/scan_trace.tcl
set block [ord::get_db_block]
file mkdir $::env(OUT)

# NETLIST
write_verilog $::env(OUT)/netlist.v

# CHAIN MAP
# One line a scan port: its index, the flops on its chain and the inversions from scan_in to scan_out.
# A chain that passes through a partition gives that partition and its port instead of a flop count.
set ports [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*} [$bterm getName]] ? 1 : [continue]}}]]
if {$ports == 0} { error "the design has no scan_in ports" }
set map [open $::env(OUT)/chains.txt w]
for {set k 0} {$k < $ports} {incr k} {
    set chain [scan_walk_chain $block $k]
    if {[dict get $chain error] ne ""} {
        close $map
        error "scan chain $k [dict get $chain error]"
    }
    set partitions [lmap item [dict get $chain partitions] {
        lassign $item inst index
        string cat [[$inst getMaster] getName] " " $index
    }]
    set length [expr {[llength [dict get $chain flops]] + [llength [dict get $chain stages]]}]
    puts $map [string trim "$k $length [dict get $chain inversions] [join $partitions]"]
}
close $map
puts "wrote $::env(OUT)/netlist.v and $ports chains in $::env(OUT)/chains.txt"
