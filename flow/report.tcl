source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

read_db $results_dir/placed.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $results_dir/placed_timing.rpt
set summary [open $report w]

# SLACK BY CLOCK
# Setup at the slow corner with the constraints' derates and uncertainty, ideal clocks, placement parasitics
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts $summary [format "clock %-6s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $name $worst $total [llength $paths]]
}
puts $summary [format "all     wns %8.1f ps  tns %10.1f ps" [worst_slack -max] [total_negative_slack -max]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
}
puts $summary [format "cells %d  area %.0f um2  RVT %d  LVT %d  SLVT %d (%.1f%%)" $cell_count $cell_area \
  [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cell_count}]]
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts [read [open $report]]

# CHECKS
# An endpoint counts as constrained if a clock or a path delay bound reaches it
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin]} {
    continue
  }
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports -quiet $pin]
  }
  if {![llength $object] || [catch {find_timing_paths -to $object -path_delay max} paths] || ![llength $paths]} {
    lappend unconstrained $pin
  }
}
if {[llength $unconstrained]} {
  error "timing: [llength $unconstrained] endpoints are unconstrained, such as [lindex $unconstrained 0]"
}
