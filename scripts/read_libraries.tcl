# Corner libraries of both levels

source flow/settings/mxs_port.tcl
set pvt [dict get {slow SS fast FF} $corner]
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_2*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
