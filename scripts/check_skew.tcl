source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

# Routed clock arrivals at the slow corner against the skew schedule
set layout [expr {[info exists ::env(SKEW_LAYOUT)] ? $::env(SKEW_LAYOUT) : "$results_dir/final.odb"}]
set schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : $skew_schedule}]
set offset_tolerance 15.0
set skew_limit 80.0
set insertion_limit 350.0
set port_skew_share 0.05

read_db $layout
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# The extracted wires reach the timer only through a SPEF
if {![file exists $platform_dir/rcx_patterns.rules]} {
  error "check_skew: no extraction rules at $platform_dir/rcx_patterns.rules"
}
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : "$results_dir/check_skew.spef"}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

set failures 0
proc result {name failed detail} {
  global failures
  if {$failed} {
    incr failures
    puts "check_skew $name FAIL: $detail"
  } else {
    puts "check_skew $name pass: $detail"
  }
}

# SCHEDULE
set offsets {}
set source [open $schedule_file]
foreach line [split [read $source] \n] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
    error "check_skew: unparsed schedule line: $line"
  }
  lappend offsets $fields
}
close $source

# ARRIVALS
# The midpoint of the early and late arrival takes the derates off, as the port budgets do
set arrivals {}
foreach clock {lclk fclk} {
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "check_skew: no arrival at [get_full_name $pin]"
    }
    dict lappend arrivals $clock [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
}
foreach clock {lclk fclk} {
  if {![dict exists $arrivals $clock]} {
    error "check_skew: $clock reaches no register"
  }
}

# OFFSETS
# Offsets count from the mean of the clock's registers that the schedule does not move, as the tree builds them
set scheduled {}
proc offset_members {arrivals clock patterns} {
  set members {}
  foreach pattern $patterns {
    foreach item [lsearch -all -inline -glob -index 0 [dict get $arrivals $clock] $pattern] {
      dict set members [lindex $item 0] [lindex $item 1]
    }
  }
  return $members
}
foreach entry $offsets {
  lassign $entry clock patterns
  foreach pin [dict keys [offset_members $arrivals $clock $patterns]] {
    dict set scheduled $pin 1
  }
}
foreach clock {lclk fclk} {
  set times {}
  foreach item [dict get $arrivals $clock] {
    if {![dict exists $scheduled [lindex $item 0]]} {
      lappend times [lindex $item 1]
    }
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach entry $offsets {
  lassign $entry clock pattern target reason
  set members [offset_members $arrivals $clock $pattern]
  if {![dict size $members]} {
    result "offset $pattern" 1 "no $clock register matches"
    continue
  }
  set worst 0.0
  dict for {pin time} $members {
    set error [expr {$time - $mean($clock) - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  result "offset $pattern" [expr {abs($worst) > $offset_tolerance}] \
    [format "%d registers at %+.0f ps from the %s mean, worst %+.1f ps off, tolerance %.0f" [dict size $members] $target $clock $worst $offset_tolerance]
}

# SKEW AND INSERTION
foreach clock {lclk fclk} {
  set times {}
  foreach item [dict get $arrivals $clock] {
    if {![dict exists $scheduled [lindex $item 0]]} {
      lappend times [lindex $item 1]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set detail [format "%d registers from %.1f to %.1f ps, mean %.1f ps" [llength $times] $low $high $mean($clock)]
  # The specification bounds the skew and insertion of lclk, which is balanced with the PHY; fclk's are reported
  if {$clock eq "lclk"} {
    result "$clock skew" [expr {$high - $low > $skew_limit}] "[format %.1f [expr {$high - $low}]] ps, limit $skew_limit ($detail)"
    result "$clock insertion" [expr {$mean($clock) > $insertion_limit}] "mean [format %.1f $mean($clock)] ps, limit $insertion_limit"
  } else {
    puts "check_skew $clock: [format %.1f [expr {$high - $low}]] ps of skew ($detail)"
  }
}

# PORT REGISTERS
# The port budgets count from the mean arrival over all of a clock's registers, so each register on a port path
# that the schedule does not move must lie within a share of the period of that mean
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {lrst_n frst_n}} {
    lappend inputs $port
  }
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  if {[get_name $cell] ne ""} {
    dict set port_registers [get_name $cell] 1
  }
}
foreach clock {lclk fclk} {
  set times [lmap item [dict get $arrivals $clock] {lindex $item 1}]
  set all_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set bound [expr {$port_skew_share * [get_property [get_clocks $clock] period]}]
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach item [dict get $arrivals $clock] {
    lassign $item pin time
    if {[dict exists $scheduled $pin] || ![dict exists $port_registers [file dirname $pin]]} {
      continue
    }
    incr count
    if {abs($time - $all_mean) > abs($worst)} {
      set worst [expr {$time - $all_mean}]
      set worst_pin $pin
    }
  }
  if {!$count} {
    error "check_skew: no $clock register on a port path"
  }
  result "$clock port registers" [expr {abs($worst) > $bound}] \
    [format "%d registers, worst %+.1f ps from the mean of all (%s), bound %.1f" $count $worst $worst_pin $bound]
}

if {$failures} {
  error "check_skew: $failures checks failed"
}
puts "check_skew: all checks pass"
