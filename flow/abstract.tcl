# Partition abstract

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
