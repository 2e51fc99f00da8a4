# Supply pin of one macro left open

# Disconnect the ground pin of the first reorder macro
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
      }
    }
    break
  }
}
