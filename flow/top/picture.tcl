read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros, slices and pins only: the supply mesh would cover the spine. A routed picture shows the
# signal layers too, and still leaves out the M8 and M9 mesh.
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(ROUTED)]} {
    set layers {M8 M9 V7 V8}
}
set hidden {}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.12 {*}$hidden $::env(PICTURE)
