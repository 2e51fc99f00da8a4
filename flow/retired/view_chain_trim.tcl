# Retired: threshold trim of the partitions' clock delay chains from the timing views
#
# The routed repair (flow/eco.tcl) ran this trim on the layouts up to commit
# a99a238. It weighed each chain buffer's threshold by the partitions' offsets
# that the top reads from their timing views, which flat timing reads up to
# 4 ps apart at FF, and it swapped thresholds after the repair without timing
# them again. The chain search in flat sessions (flow/chain_search.tcl) and the
# chain trim stage (flow/chain_trim.tcl) replace it. This file is not part of
# the build; at commit a99a238 flow/eco.tcl called the procedure so:
#
#   # Trim the partitions' chains on the routed wires
#   # A threshold swap keeps each buffer's footprint and pins, so nothing is routed again.
#   if {[llength $hard_blocks]} {
#     report_partition_clocks routed
#     trim_partition_chains
#     set left [report_left]
#     report_partition_clocks trimmed
#   }

# Trim each chain by its buffers' thresholds
# A faster threshold shortens a buffer's delay by a fraction of a step
# without moving it, so each buffer in turn takes the threshold that leaves
# the smallest weighted offset.
proc trim_partition_chains {} {
  global partitions clock_delay_cell
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} $clock_delay_cell -> base
  measure_top_mean
  foreach name $partitions {
    foreach buffer [delay_buffers $name] {
      set inst [[ord::get_db_block] findInst $buffer]
      set best ""
      foreach vt {R L SL} {
        $inst swapMaster [[ord::get_db] findMaster ${base}$vt]
        set cost [expr {abs([offset_steps [partition_offset $name]])}]
        if {$best eq "" || $cost < $best_cost - 1e-3} {
          set best $vt
          set best_cost $cost
        }
      }
      $inst swapMaster [[ord::get_db] findMaster ${base}$best]
      puts [format "== %s: %s takes %sVT, %.2f steps off" $name $buffer $best $best_cost]
    }
  }
}
