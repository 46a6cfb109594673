# SLOW AND FAST CORNER LIBERTY
# Hold is repaired at both corners in one session. The SRAM views have one typical condition, which serves both.
proc corner_libraries {condition} {
  global threshold_flavors clock_flavor lib_dir ring_master rx_buffer_master error_log_master
  set files {}
  foreach flavor $threshold_flavors {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${condition}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavor}_${condition}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${condition}_nldm_220123.lib
  }
  if {$clock_flavor ni $threshold_flavors} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${clock_flavor}_${condition}_nldm_220122.lib.gz
  }
  foreach macro [list $ring_master $rx_buffer_master $error_log_master] {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

define_corners slow fast
foreach {corner condition} {slow SS fast FF} {
  foreach file [corner_libraries $condition] {
    read_liberty -corner $corner $file
  }
}
if {$clock_flavor ni $threshold_flavors} {
  set_dont_use [get_lib_cells *_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $clock_flavor]]
}
set timing_scenes {slow fast}

# BOTH MODES IN ONE SESSION
# A repair in one mode must not break the other, so a session that repairs scan shift also times the functional
# mode. The session's own mode keeps the scenes slow and fast; the other mode gets scenes of its own, named after it.
proc read_second_mode {mode other} {
  global mode_sdc timing_scenes
  set_mode $other
  define_scene ${other}_slow -mode $other -liberty [corner_libraries SS]
  define_scene ${other}_fast -mode $other -liberty [corner_libraries FF]
  read_constraints [dict get $mode_sdc $other] [list $other ${other}_slow ${other}_fast]
  guard_sram_hold
  set_propagated_clock [all_clocks]
  set_mode $mode
  lappend timing_scenes ${other}_slow ${other}_fast
  puts "corners: $other mode timed beside $mode in scenes ${other}_slow and ${other}_fast"
}

# EXTRACTED WIRES
# extract_parasitics fills the database but not the timer: the timer reads the wires back from a SPEF, once for
# each scene, since one read serves only the first
proc read_extracted_wires {spef} {
  global platform_dir timing_scenes
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene $timing_scenes {
    read_spef -corner $scene $spef
  }
}
