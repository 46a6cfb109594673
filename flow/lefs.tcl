# TECHNOLOGY, CELL AND MACRO LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor [lsort -unique [concat $threshold_flavors $clock_flavor]] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $flavor]_1x_220121a.lef
}
foreach macro [list $ring_master $rx_buffer_master $error_log_master] {
  read_lef $platform_dir/lef/$macro.lef
}
