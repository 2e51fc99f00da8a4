# Outline one row taller than its goal allows

set grown [$block getDieArea]
$grown set_yhi [expr {[$grown yMax] + [ord::microns_to_dbu 0.27]}]
$block setDieArea $grown
