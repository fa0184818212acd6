read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)

# VIEW
# Cells and macros only: the supply straps would cover the placement.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} { lappend hidden -display_option [list Layers/$layer false] }
save_image -resolution 0.1 {*}$hidden $::env(IMAGE)
