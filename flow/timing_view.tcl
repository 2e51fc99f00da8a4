# Partition timing view

# Write this corner's view
write_timing_model -scene $corners -library_name ${design}_$corners -cell_name $design $::env(VIEW_FILE)
