# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 straps in pairs every 5.4 um so that every 7.9 um channel holds one of
# each supply, and M6 straps every 10.8 um that are also the supply pins. M6 is the main horizontal layer over
# the macros, so its straps are kept sparse. They start 2.7 um above the pin edge, below the core's lowest row
# plus 0.54 um, where the top's straps meet them.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.54
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros bring their supplies as M4 bars across their width, which the M5 straps pick up.
define_pdn_grid -name sram -macro -cells {fakeram_.*} -halo {0.972 1.08 0.972 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
