# LEF abstract of the routed slice
# Every layer that the slice uses is blocked over the whole die, with the pins left open, because
# the chip routes only TopMetal2 across the slice and reaches its supply pins from there.
read_db $::env(RESULTS_DIR)/10_eco.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
