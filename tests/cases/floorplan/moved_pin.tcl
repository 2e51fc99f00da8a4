# Link pin moved to the north edge

# Rebuild the pin of one request bit at the north-west corner
set term [[ord::get_db_block] findBTerm {dn_req_flit[7]}]
set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
odb::dbBPin_destroy [lindex [$term getBPins] 0]
set pin [odb::dbBPin_create $term]
set top [[[ord::get_db_block] getDieArea] yMax]
odb::dbBox_create $pin $layer 1020 [expr {$top - 240}] 1044 $top
$pin setPlacementStatus PLACED
