# ECO REPAIR
# On a routed database the ECO's repair must not move placed cells, place the die again or touch the clock tree,
# which laypnr's setup repair otherwise may do.
set eco_repair_options {-skip_cell_moves -skip_placing_again -skip_last_gasp}
# Setup repair weighs area against slack and stops early on a nearly met design; a patch on a full block may spend
# more area for its last picoseconds.
set eco_opt_config {-area_per_period 20}
