source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
read_db $results_dir/placed.odb
read_constraints [dict get $mode_sdc $mode]
if {$mode eq "func"} {
  apply_planned_offsets $skew_schedule
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $results_dir/placed_timing_$mode.rpt
set summary [open $report w]

# SCAN CHAIN DOMAINS
# In shift mode scan_clk drives both trees, so each end is put in the domain of its chain
set chain_domain {}
if {$mode eq "shift"} {
  set chains [open $results_dir/scan_chains.txt]
  foreach line [split [read -nonewline $chains] \n] {
    foreach name [lrange $line 4 end] {
      dict set chain_domain $name [lindex $line 2]
    }
  }
  close $chains
}

proc end_instance {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_property $pin instance]
}

# SLACK BY CLOCK
# Setup at the slow corner with the constraints' derates and uncertainty, ideal clocks, placement parasitics.
# The worst slack is given even where it is positive.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  set worst {}
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set domain $name
    if {$mode eq "shift"} {
      set instance [end_instance $path]
      set domain [expr {[dict exists $chain_domain $instance] ? "$name [dict get $chain_domain $instance] chains" : "$name other ends"}]
    }
    if {![dict exists $worst $domain] || $slack < [dict get $worst $domain]} {
      dict set worst $domain $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  dict for {domain slack} $worst {
    puts $summary [format "%-5s %-24s worst %8.1f ps" $mode $domain $slack]
  }
  puts $summary [format "%-5s %-24s tns %10.1f ps  failing endpoints %d of %d" $mode $name $total $failing [llength $paths]]
}
puts $summary [format "%-5s all                      wns %8.1f ps  tns %10.1f ps" $mode [worst_slack -max] [total_negative_slack -max]]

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

# WORST PATHS
# The worst path to each failing end of every clock, and to its 20 worst ends at least, with its cause and the
# time spent in each kind of stage: the launching register, macro or port, logic, buffers and inverters (most of
# them from repair), and wire
proc pin_location {pin} {
  global block dbu
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc path_cause {start end} {
  global path_causes
  foreach {cause start_pattern end_pattern} $path_causes {
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $cause
    }
  }
  return other
}

set rows {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set count 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set slack [get_property $path slack]
    if {[incr count] > 20 && $slack >= 0} {
      break
    }
    set kinds {launch 0.0 logic 0.0 buffer 0.0 wire 0.0}
    set counts {logic 0 buffer 0}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous eq ""} {
        dict set kinds launch $arrival
      } elseif {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
        dict set kinds wire [expr {[dict get $kinds wire] + $arrival - $previous}]
      } else {
        set kind [expr {[regexp {^(BUF|INV|HB)} [get_property [get_property $pin instance] ref_name]] ? "buffer" : "logic"}]
        dict set kinds $kind [expr {[dict get $kinds $kind] + $arrival - $previous}]
        dict incr counts $kind
      }
      set previous $arrival
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lassign [pin_location [get_property $path startpoint]] start_x start_y
    lassign [pin_location [get_property $path endpoint]] end_x end_y
    lappend rows [list $name [format %.1f $slack] [path_cause $start $end] $start $end \
      [format %.0f [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]] [format %.0f [dict get $kinds launch]] \
      [dict get $counts logic] [format %.0f [dict get $kinds logic]] [dict get $counts buffer] [format %.0f [dict get $kinds buffer]] \
      [format %.0f [dict get $kinds wire]] [format %.0f $previous]]
  }
}
set table [open $results_dir/placed_paths_$mode.tsv w]
puts $table [join {clock slack_ps cause start end distance_um launch_ps logic_cells logic_ps buffers buffer_ps wire_ps arrival_ps} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# CAUSES
# Failing ends of each clock by cause, with the worst path of each
set causes [open $results_dir/placed_causes_$mode.txt w]
foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set worst {}
  set failing {}
  foreach row $rows {
    lassign $row name slack cause
    if {$name ne $clock} {
      continue
    }
    if {![dict exists $worst $cause] || $slack < [lindex [dict get $worst $cause] 1]} {
      dict set worst $cause $row
    }
    if {$slack < 0} {
      dict incr failing $cause
    }
  }
  foreach cause [lsort -command {apply {{a b} {upvar 1 worst worst; expr {[lindex [dict get $worst $a] 1] < [lindex [dict get $worst $b] 1] ? -1 : 1}}}} [dict keys $worst]] {
    lassign [dict get $worst $cause] name slack cause start end distance launch logic_cells logic buffers buffer wire
    puts $causes [format "%-5s %-26s failing %4d  worst %7.1f ps  %s -> %s, %s um, launch %s ps, %s logic cells %s ps, %s buffers %s ps, wire %s ps" \
      $clock $cause [expr {[dict exists $failing $cause] ? [dict get $failing $cause] : 0}] $slack $start $end $distance $launch \
      $logic_cells $logic $buffers $buffer $wire]
  }
}
close $causes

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
  error "timing: [llength $unconstrained] endpoints are unconstrained in $mode mode, such as [lindex $unconstrained 0]"
}
