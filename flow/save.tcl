# Checkpoint

# Tie the supply pins of cells added by this stage
if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
  global_connect
}

# Report the area
report_design_area

# Write the checkpoint
set output $::env(STAGE_OUTPUT)
write_db $output.odb
write_def $output.def
puts "== wrote $output.odb"
