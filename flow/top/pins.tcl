# CLOCK
# The chip's clock spine ends at the south-west corner. The pin sits on M7,
# which runs north over the south-west slice to the spine.
place_pin -pin_name clk -layer M7 -location {2.0 0} -force_to_die_boundary

# SIDES
# Write ports enter the west end of the spine and read ports leave the east
# end. Queue-manager links stand on the north edge above the seam channel, and
# APB, scan and reset on the south edge below it.
set_io_pin_constraint -pin_names [get_ports {wr0_* wr1_*}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports {rd0_* rd1_*}] -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports {qm_*}] -region top:$slice_width-$east_x
set_io_pin_constraint -pin_names [get_ports {apb_* scan_* rst_n}] -region bottom:$slice_width-$east_x

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks
