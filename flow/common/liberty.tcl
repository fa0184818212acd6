set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
