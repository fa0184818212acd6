# HOLD REPAIR
# No delay goes to ends that already meet the margin. Without this, the padding of narrow ends added about 60%
# to the slice's hold cells after the clock tree, and 30 cells an end on global routes.
set hold_repair_options {-hold_missed_only}
