# One corner a session: with two loaded, the fast view would take the slow clock-to-output.
source flow/common/liberty.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
estimate_parasitics -placement

file mkdir $::env(RESULTS)/abstract
write_timing_model -library_name pktbuf_slice_$corner $::env(RESULTS)/abstract/pktbuf_slice_$corner.lib
