# SLOW AND FAST CORNER LIBERTY
# Hold is repaired at both corners in one session. The SRAM views have one typical condition, which serves both.
define_corners slow fast
foreach {corner condition} {slow SS fast FF} {
  foreach flavor $threshold_flavors {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${condition}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${condition}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${condition}_nldm_220123.lib
  }
  if {$clock_flavor ni $threshold_flavors} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${clock_flavor}_${condition}_nldm_220122.lib.gz
  }
  foreach macro [list $ring_master $rx_buffer_master $error_log_master] {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
if {$clock_flavor ni $threshold_flavors} {
  set_dont_use [get_lib_cells *_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $clock_flavor]]
}

# EXTRACTED WIRES
# extract_parasitics fills the database but not the timer: the timer reads the wires back from a SPEF, once for
# each corner, since one read serves only the first corner
proc read_extracted_wires {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
