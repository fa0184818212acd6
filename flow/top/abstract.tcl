read_db $::env(VIEW_DB)

# The top keeps every layer to M9, so the abstract blocks each one over the whole die, pins included. The
# pins are opened afterwards (flow/handoff/open_edge_pins.py).
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
