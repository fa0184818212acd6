# UTILIZATION
# The spine is mostly wires between the slices, and its cells fill about a tenth of its rows.
set utilization_range {5.0 30.0}

# MACROS
# The spine's macros keep a halo of 2.16 um on every side, as the floorplan sets it for taps and the grid.
set halo_setting {flow/top/floorplan.tcl {^set macro_halo\s+([\d.]+)}}
set macro_row {}

# The handle table stands unrotated against one spine edge, in mirrored pairs whose pin edges face each other.
set macro_orientations {R0 MY}
set pair_masters {fakeram_256x128}
set edge_macros {fakeram_256x128}
# Between the table's halo and the north slice's pin edge the floorplan keeps a routing strip for the buses that
# cross the spine there (design review D2); its width is read from the flow.
set edge_strip_setting {flow/top/floorplan.tcl {^set north_strip\s+([\d.]+)}}

# Slices two by two, north ones upright and south ones mirrored, so that every pin edge faces the spine.
# Plain channels between slices are at most 12 um wide.
set partition_master pktbuf_slice
set partition_orientations {north R0 south MX}
set partition_channel_max 12.0

# PINS
# The clock pin stands where the chip's clock spine ends.
set pin_rules {
    clk      southwest {}
    wr*      west {}
    rd*      east {}
    qm_*     north {}
    apb_*    south {}
    scan_*   south {}
    rst_n    south {}
}
set corner_distance 5.0

# SCAN
# Ports 0 to 7 carry the top's own chains, and 8 to 39 pass through the slices' eight chains each.
set scan_chains 8
set scan_ports 40
set chain_setting {flow/top/global_place.tcl {scan_stitch_chains\s+\S+\s+(\d+)}}

# ROUTING LAYERS
# M8 and M9 carry the supply mesh.
set routing_layer M7
set routing_scripts {flow/top/*.tcl}
set limits_file signoff/pktbuf.limits.toml
