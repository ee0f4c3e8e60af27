foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# Each layer that the layout uses is blocked over the whole die, so the chip
# routes over the engine on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
