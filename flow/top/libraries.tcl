# CORNERS
# The kit's macros have typical views only, so both corners read the same file
# and the SDC derates them.
define_corners slow fast
foreach lib [concat $::env(LIBS_SLOW) $::env(SLICE_LIB_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FAST) $::env(SLICE_LIB_FAST)] {
    read_liberty -corner fast $lib
}
