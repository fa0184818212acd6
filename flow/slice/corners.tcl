# Both corners are loaded, so that the tree and the repairs see setup at SS and hold at FF together.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
