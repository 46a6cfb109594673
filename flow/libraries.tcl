# SLOW CORNER LIBERTY
# Cells first, since the first library sets the units (ps, fF), and macros last
foreach flavor $threshold_flavors {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
# The clock flavor's buffers serve the tree alone
if {$clock_flavor ni $threshold_flavors} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${clock_flavor}_SS_nldm_220122.lib.gz
  set_dont_use [get_lib_cells *_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $clock_flavor]]
}
foreach macro [list $ring_master $rx_buffer_master $error_log_master] {
  read_liberty $lib_dir/$macro.lib
}
