# The register that the routed top's budgets count from

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(STAGE_INPUT)].spef
source flow/eco_modes.tcl
write_reference $::env(VIEW_FILE)
