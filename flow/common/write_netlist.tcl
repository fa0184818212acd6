foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
foreach lib $::env(NETLIST_LIBS) { read_liberty $lib }
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# NET NAMES
# A net that lost its port, such as the old scan output before stitching, still carries the port's name, and in
# Verilog it would join the port. Such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "[$net getName]_detached"
        incr renamed
    }
}
puts "FIGURE nets_renamed $renamed"

# NETLIST
# Taps, fillers and decaps carry no logic, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
