# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE RAILS AND TOP MESH
# M7 straps cross the whole die and land on the slices' M6 supply pins; M8 and
# M9 form the mesh that the bumps feed. The M7 pitch matches the slices' M6
# strap pitch. The first pair starts 5.4 um in, so that the clock pin at the
# south-west corner has a free M7 track. M8 and M9 carry no signals, and both
# are thin (0.4 ohm a square), so each holds straps of the widest width the
# grid builder takes (2 um) every 6 um for each net, 1 um apart, the spacing
# that the rules ask of such long wide wires. Every 16 um bump pad covers two
# or three straps of its own net.
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid spine -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -extend_to_boundary
# Default V6 arrays stand 34 nm apart where the deck wants 45, and default
# arrays between M8 and M9 break the cut spacing rule, so both get a pitch.
add_pdn_connect -grid spine -layers {M1 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices bring their own grid up to M6. Default V6 arrays stand 34 nm
# apart where the deck wants 45, so the cut pitch is set. The spine's
# horizontal M8 straps stop at its core, so the slices' grid adds its own over
# each slice, in the spine's width and pitch: without them the slices' current
# ran along the M7 straps from the spine's edges, and the slices' supply pins
# dropped over 40%.
define_pdn_grid -name slices -macro -cells pktbuf_slice -grid_over_boundary
add_pdn_stripe -grid slices -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -extend_to_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# The SRAM supply pins are M4 bars across the macro, every 0.768 um. M5 straps over each macro pick them up, and
# M6 straps every 10.8 um take them to the M7 straps. Via stacks from every bar straight to M7 left an M6 pad at
# each bar under each M7 strap, about a fifth of the M6 tracks over the macros, and the router could not close
# the buses that cross the handle table there. The grid's halo is a row narrower than the cells' (2.16 um), so
# that the rails along the halo's edge, which feed the cells next to it, keep their via stacks.
define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo 1.89
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
# The reference count regfile (8.36 um wide) has room for one M5 strap of each net, which carried its whole
# current, so its straps are five times as wide, at the same centres, and its M6 straps twice as close.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -halo 1.89
add_pdn_stripe -grid regfile -layer M5 -width 0.6 -spacing 2.1 -pitch 5.4 -offset 1.11
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078

pdngen

# STACK END-CAPS
# The deck keeps V1 cuts 30 nm apart corner to corner where neither has a 5 nm M2 end-cap (V1.S.3), and the
# router does not know the rule. The stack vias' M2 ended 2 nm past their outer cuts, and the router set signal
# cuts 27 nm diagonal to them, even inside the route stage's V1 keep-outs. Their M2 now reaches 8 nm past the
# cuts, so every stack cut is capped and a bare signal cut beside it falls under V1.S.4 (27 nm) instead.
set block [ord::get_db_block]
foreach via [$block getVias] {
    if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M1"} continue
    set params [$via getViaParams]
    $params setXTopEnclosure [ord::microns_to_dbu 0.008]
    $via setViaParams $params
}

