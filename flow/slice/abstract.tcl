read_db $::env(RESULTS)/6_final.odb
file mkdir $::env(RESULTS)/abstract

# The slice keeps M1 to M6, so the abstract blocks them over the whole outline and the top routes over it on M7.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/abstract/pktbuf_slice.lef
