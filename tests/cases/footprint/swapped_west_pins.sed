# Release 1.2's footprint with hit_y2_data[10] and hit_y2_data[11] swapped on the west edge; as the order reference,
# make footprint must fail on it.
s/^PIN hit_y2_data\[10\]$/PIN swap_placeholder/
s/^PIN hit_y2_data\[11\]$/PIN hit_y2_data[10]/
s/^PIN swap_placeholder$/PIN hit_y2_data[11]/
