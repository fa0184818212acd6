# ROUTED REPAIR
# One call of the layout tool's own repair on the routed design: it extracts, repairs setup, hold, slew and
# capacitance, routes and extracts again, and undoes a round that made timing worse. Each round's routing runs
# with the design's routing obstructions in place.
proc repair_routed {setup_margin hold_margin hold_options} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -repair_args {-skip_size_down} -hold_args $hold_options \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
