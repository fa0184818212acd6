source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed mostly on M5, whose resistance is under half of the platform's clock estimate.
set_wire_rc -clock -layer M5
