# LEF abstract of a routed revision

read_db $::env(HANDOFF_ODB)

# Close every layer that the block uses over its whole area, so that only the pins and the M9 supply straps
# are open to the top: the block's own M8 and M9 mesh leaves no room for wires across it
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/abstract.lef
