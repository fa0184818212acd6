# UTILIZATION
# The outline is sized for 55% at the floorplan. Placement adds port and repair buffers, and above 65% the
# channels between the macros no longer route. Below 50% the outline is to be derived again.
set utilization_range {50.0 65.0}

# MACROS
# The floorplan cuts the rows 0.972 um from the pin edges and 1.08 um under the macro row.
set halo_setting {flow/slice/floorplan.tcl {cut_rows\s+-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)}}

# One row along the edge away from the spine, whose top may sit up to one 2.16 um row-grid step below it.
set macro_row {north 2.16}

# Mirroring only, so that the M4 pins stay on the track grid and every pin edge faces a shared channel.
set macro_orientations {R0 MY}
set pair_masters {fakeram_256x128 fakeram_256x64}
set edge_macros {}

# No hardened partition inside a slice.
set partition_master {}
set partition_orientations {}
set partition_channel_max 0

# PINS
# Every signal pin faces the spine, which is the south edge of the slice's own frame.
set pin_rules {
    * south {M3 M5}
}
set corner_distance 0

# SCAN
# Eight chains, as the top's 40-bit scan bus gives each slice eight ports.
set scan_chains 8
set scan_ports 8
set chain_setting {flow/slice/global_place.tcl {scan_stitch_chains\s+\S+\s+(\d+)}}

# ROUTING LAYERS
# M7 and above belong to the top, which routes over the slices.
set routing_layer M6
set routing_scripts {flow/slice/*.tcl}
set limits_file signoff/pktbuf_slice.limits.toml
