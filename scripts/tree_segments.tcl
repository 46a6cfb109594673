source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

# THE LCLK TREE BY SEGMENT
# Arrivals are taken as the skew check takes them (functional mode, slow corner, the midpoint of the early and the
# late arrival at each pin), on the wires of the stage given:
#   TREE_LAYOUT      database to read (default: the final layout)
#   TREE_WIRES       extract (extracted parasitics, as the skew check), global_route (the guides in TREE_GUIDES,
#                    estimated with the flow's wire setup) or placement
#   TREE_REGISTERS   further register clock pins to break down (optional)
# It prints the insertion, skew and offsets as the skew check counts them, the mean arrival split by segment class
# over all lclk registers, and the path of the register nearest the mean, the earliest and the latest by segment.
# Each table is checked to add up to the register's arrival within 1 ps; a table that does not is an error.
set layout [expr {[info exists ::env(TREE_LAYOUT)] ? $::env(TREE_LAYOUT) : "$results_dir/final.odb"}]
set wires [expr {[info exists ::env(TREE_WIRES)] ? $::env(TREE_WIRES) : "extract"}]

read_db $layout
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
switch $wires {
  extract {
    if {![file exists $platform_dir/rcx_patterns.rules]} {
      error "tree_segments: no extraction rules at $platform_dir/rcx_patterns.rules"
    }
    set spef [file join [file dirname $layout] tree_segments.spef]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
  global_route {
    set_wire_rc -clock -layer $clock_layer
    eval $wire_estimate_setup
    set_routing_layers -signal $signal_layers -clock $signal_layers
    read_guides $::env(TREE_GUIDES)
    estimate_parasitics -global_routing
  }
  placement {
    set_wire_rc -clock -layer $clock_layer
    eval $wire_estimate_setup
    estimate_parasitics -placement
  }
  default {
    error "tree_segments: unknown TREE_WIRES $wires"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc midpoint {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "tree_segments: no arrival at $name"
  }
  expr {($early + $late) / 2.0}
}

# The driver of a net: an instance pin or the port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set ::is_port($bterm) 1
    return $bterm
  }
  error "tree_segments: net [$net getName] has no driver"
}

# The clock input of a cell on the tree: A of a buffer, CLK of a clock gate, and of the clock mux the input that
# leads back to the lclk port through buffers
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [net_driver $net]
      if {[info exists ::is_port($driver)]} {
        if {[$driver getName] eq "lclk"} {
          return $iterm
        }
        break
      }
      set up [[$driver getInst] getMaster]
      if {![string match BUF* [$up getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  error "tree_segments: no lclk input on [$inst getName] ($master)"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {term} {
  if {[info exists ::is_port($term)]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [$term getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Routed length of a net in um, or its half perimeter where it has no wire
proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [format "%.1f routed" [expr {[$wire getLength] / double($dbu)}]]
  }
  set box [$net getTermBBox]
  return [format "%.1f hpwl" [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]]
}

# The pins of a register's clock path from the port, as {kind name arrival detail} rows
proc clock_path {register_pin} {
  global dbu
  lassign [split $register_pin /] inst_name
  set inst [[ord::get_db_block] findInst [string range $register_pin 0 [expr {[string last / $register_pin] - 1}]]]
  set sink [$inst findITerm [string range $register_pin [expr {[string last / $register_pin] + 1}] end]]
  set rows {}
  set mux_seen 0
  while 1 {
    set net [$sink getNet]
    set driver [net_driver $net]
    lassign [location $driver] dx dy
    lassign [location $sink] sx sy
    set distance [format "%.1f" [expr {(abs($dx - $sx) + abs($dy - $sy)) / double($dbu)}]]
    set fanout [expr {[llength [$net getITerms]] - ([info exists ::is_port($driver)] ? 0 : 1)}]
    set rows [linsert $rows 0 [list wire [iterm_name $sink] [midpoint [iterm_name $sink]] \
      "[$net getName]: fanout $fanout, [net_length $net] um, $distance um driver to pin"]]
    if {[info exists ::is_port($driver)]} {
      set rows [linsert $rows 0 [list port [$driver getName] 0.0 "pin"]]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set input [clock_input $cell]
    set kind [expr {[string match ICG* $master] ? "gate" : ([regexp {^(BUF|HB)} $master] ? "buffer" : "mux")}]
    set rows [linsert $rows 0 [list $kind [iterm_name $driver] [midpoint [iterm_name $driver]] "$master [$cell getName]"]]
    set sink $input
  }
  return $rows
}

# Segments: each row's arrival less the one before; the class of a segment names where its time goes
proc segments {register_pin} {
  set rows [clock_path $register_pin]
  set result {}
  set previous 0.0
  set before_mux 1
  set after_gate 0
  foreach row [lrange $rows 1 end] {
    lassign $row kind name arrival detail
    set delta [expr {$arrival - $previous}]
    set previous $arrival
    if {$kind eq "mux"} {
      set class mux
      set before_mux 0
    } elseif {$before_mux} {
      set class pin_to_mux
    } elseif {$kind eq "gate"} {
      set class gate
      set after_gate 1
    } elseif {$kind eq "wire" && $name eq $register_pin} {
      set class leaf_wire
    } elseif {$after_gate} {
      set class below_gate
    } else {
      set class tree
    }
    lappend result [list $class $kind $name $delta $arrival $detail]
  }
  return $result
}

# ARRIVALS AS THE SKEW CHECK TAKES THEM
set offsets {}
set source [open $skew_schedule]
foreach line [split [read $source] \n] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
    error "tree_segments: unparsed schedule line: $line"
  }
  lappend offsets $fields
}
close $source
set arrivals {}
foreach clock {lclk fclk} {
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    dict set arrivals $clock [get_full_name $pin] [midpoint [get_full_name $pin]]
  }
}
set scheduled {}
foreach entry $offsets {
  lassign $entry clock patterns
  dict for {pin time} [dict get $arrivals $clock] {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        dict set scheduled $pin $clock
      }
    }
  }
}
foreach clock {lclk fclk} {
  set times {}
  dict for {pin time} [dict get $arrivals $clock] {
    if {![dict exists $scheduled $pin]} {
      lappend times $time
    }
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "tree_segments %s (%s wires): %d registers outside the offsets, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $clock $wires [llength $times] $mean($clock) [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
foreach entry $offsets {
  lassign $entry clock patterns target
  set errors {}
  dict for {pin clock_of} $scheduled {
    if {$clock_of eq $clock} {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set matched 1
        }
      }
      if {$matched} {
        lappend errors [expr {[dict get $arrivals $clock $pin] - $mean($clock) - $target}]
      }
    }
  }
  set worst 0.0
  foreach error $errors {
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  puts [format "tree_segments offset %s %+.0f ps: %d registers, built %+.1f to %+.1f ps off the plan, worst %+.1f" \
    [lindex $patterns 0] $target [llength $errors] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $worst]
}

# THE MEAN BY SEGMENT CLASS
# Over every lclk register outside the offsets; the classes add up to the mean arrival
set classes {pin_to_mux mux tree gate below_gate leaf_wire}
foreach class $classes {
  set share($class) 0.0
}
set levels {}
set count 0
dict for {pin time} [dict get $arrivals lclk] {
  if {[dict exists $scheduled $pin]} {
    continue
  }
  set total 0.0
  set depth 0
  foreach segment [segments $pin] {
    lassign $segment class kind name delta
    set share($class) [expr {$share($class) + $delta}]
    set total [expr {$total + $delta}]
    if {$kind in {buffer gate}} {
      incr depth
    }
  }
  if {abs($total - $time) > 1.0} {
    error [format "tree_segments: the segments of %s add up to %.1f ps, its arrival is %.1f ps" $pin $total $time]
  }
  dict incr levels $depth
  incr count
}
set sum 0.0
foreach class $classes {
  set value [expr {$share($class) / $count}]
  set sum [expr {$sum + $value}]
  puts [format "tree_segments mean %-10s %6.1f ps" $class $value]
}
puts [format "tree_segments mean %-10s %6.1f ps (mean arrival %.1f ps)" total $sum $mean(lclk)]
foreach depth [lsort -integer [dict keys $levels]] {
  puts [format "tree_segments cells from the mux to the register: %2d on %5d registers" $depth [dict get $levels $depth]]
}

# REGISTERS BY SEGMENT
set outside {}
dict for {pin time} [dict get $arrivals lclk] {
  if {![dict exists $scheduled $pin]} {
    lappend outside [list $pin $time]
  }
}
set by_time [lsort -real -index 1 $outside]
set nearest [lindex [lsort -real -index 2 [lmap item $outside {list {*}$item [expr {abs([lindex $item 1] - $mean(lclk))}]}]] 0 0]
set picks [list nearest_mean $nearest earliest [lindex $by_time 0 0] latest [lindex $by_time end 0]]
if {[info exists ::env(TREE_REGISTERS)]} {
  foreach pin $::env(TREE_REGISTERS) {
    lappend picks named $pin
  }
}
foreach {label pin} $picks {
  set total 0.0
  puts [format "tree_segments path %s %s, arrival %.1f ps" $label $pin [midpoint $pin]]
  foreach segment [segments $pin] {
    lassign $segment class kind name delta arrival detail
    set total [expr {$total + $delta}]
    puts [format "tree_segments   %-10s %-6s %6.1f %6.1f  %s  %s" $class $kind $delta $arrival $name $detail]
  }
  if {abs($total - [midpoint $pin]) > 1.0} {
    error [format "tree_segments: the segments of %s add up to %.1f ps, its arrival is %.1f ps" $pin $total [midpoint $pin]]
  }
  puts [format "tree_segments   sum %.1f ps" $total]
}
