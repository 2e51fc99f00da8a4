# Stage runner

source flow/open.tcl
source $::env(STAGE_SCRIPT)
if {$::env(STAGE_OUTPUT) ne ""} {
  source flow/save.tcl
}
