# Macro moved onto its neighbour

# Move the second reorder macro onto the first
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend masters $inst
  }
}
set first [[lindex $masters 0] getBBox]
[lindex $masters 1] setPlacementStatus PLACED
[lindex $masters 1] setLocation [$first xMin] [expr {[$first yMin] + 1000}]
