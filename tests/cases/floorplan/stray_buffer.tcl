# Port buffer moved into the band

# Move one link buffer to the middle of the die
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu 370.0] [ord::microns_to_dbu 250.0]
    break
  }
}
