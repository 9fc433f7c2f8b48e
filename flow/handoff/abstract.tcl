read_db $::env(HANDOFF_ODB)

# each layer that the block uses is blocked over the whole die, since the block leaves the top no usable
# gaps to route through
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
