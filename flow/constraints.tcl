# Reads a mode's constraint files in order, with every pattern of an object query held to find something, so that
# a constraint that matches nothing stops the flow instead of being dropped with a warning
proc read_constraints {files {output_hold_corner ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::${query}_as_given
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {![llength [QUERY_as_given {*}$options $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [QUERY_as_given {*}$args]
    }]
  }

  # HOLD REFERENCE
  # With both corners loaded, the port budgets count from one register nearest the mean arrival over both, which
  # at the fast corner is clocked later than the register that a one-corner timing run picks there. Output hold
  # is then asked for more than sign-off asks, and input hold for less (the speed grade's pass-through inputs met
  # shift hold by 7.0 ps in the flow and missed it by 8.1 ps at sign-off), so the minimum delays of both take the
  # named corner's own pick. Setup keeps the common reference.
  if {$output_hold_corner ne ""} {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::${command}_as_given
      proc ::$command {args} [string map [list CORNER $output_hold_corner COMMAND $command] {
        set at [lsearch -exact $args -reference_pin]
        if {"-min" in $args && $at >= 0} {
          set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
          lset args [expr {$at + 1}] [corner_reference_pin $clock CORNER]
        }
        return [COMMAND_as_given {*}$args]
      }]
    }
  }

  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::${query}_as_given ::$query
  }
  if {$output_hold_corner ne ""} {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::${command}_as_given ::$command
    }
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

# The register nearest one corner's mean arrival of a clock, as a one-corner timing run picks it
proc corner_reference_pin {clock corner} {
  global corner_references
  if {![info exists corner_references($clock,$corner)]} {
    set arrivals [::clock_arrival::sinks $clock]
    if {![dict exists $arrivals $corner]} {
      error "corner_reference_pin: no arrivals of $clock at corner $corner"
    }
    set pins [dict get $arrivals $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    set corner_references($clock,$corner) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    puts "constraints: port hold of $clock counts from [get_full_name $corner_references($clock,$corner)] at the $corner corner"
  }
  return $corner_references($clock,$corner)
}

# The SRAM views are typical only and stand for every corner, so the flow keeps more hold in hand at the SRAM
# inputs than the constraints ask, by a wider hold uncertainty on the SRAM clock pins
proc guard_sram_hold {} {
  global sram_clock_pins sram_hold_uncertainty
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $sram_clock_pins {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend pins [get_pins "[string map {\\ ""} [$inst getName]]/$pin"]
      }
    }
  }
  if {![llength $pins]} {
    error "guard_sram_hold: no SRAM clock pin found"
  }
  set_clock_uncertainty -hold $sram_hold_uncertainty $pins
  puts "constraints: hold uncertainty [format %.1f $sram_hold_uncertainty] ps at [llength $pins] SRAM clock pins"
}

# The reset pins' wires reach the synchronizers across the macro row, and the setup repair leaves any path with
# slack above its margin alone, so the flow bounds them tighter than the constraints to have the repair keep
# them short
proc guard_reset_wires {} {
  global reset_wire_bound
  set ports [get_ports {lrst_n frst_n}]
  if {[llength $ports] != 2} {
    error "guard_reset_wires: reset pins not found"
  }
  set_max_delay $reset_wire_bound -ignore_clock_latency -from $ports
  puts "constraints: reset pin wires bounded at [format %.1f $reset_wire_bound] ps"
}

# The register patterns that a skew schedule moves on one clock
proc planned_offset_patterns {schedule clock} {
  set source [open $schedule]
  set lines [split [read $source] \n]
  close $source
  set patterns {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "planned_offset_patterns: unparsed schedule line: $line"
    }
    if {[lindex $fields 0] eq $clock} {
      lappend patterns {*}[lindex $fields 1]
    }
  }
  return $patterns
}

# Before the clock tree the offsets that the product's skew schedule plans are taken as ideal latencies on the
# clock pins of their registers, so that placement and its repair see the clock that the tree will build
# Late offsets are left out where the product builds them with cells of their own after the tree (skip_late).
proc apply_planned_offsets {schedule {late_aim 0.0} {early_aim 0.0} {skip_late 0}} {
  set source [open $schedule]
  set lines [split [read $source] \n]
  close $source
  foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
      error "apply_planned_offsets: unparsed schedule line: $line"
    }
    lassign $fields clock registers offset reason
    if {$skip_late && $offset > 0} {
      continue
    }
    set pins {}
    foreach pattern $registers {
      foreach cell [get_cells -quiet $pattern] {
        if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
          lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
        }
      }
    }
    if {![llength $pins]} {
      error "apply_planned_offsets: $registers names no register of $clock"
    }
    if {$offset > 0} {
      set offset [expr {$offset + $late_aim}]
    } elseif {$offset < 0} {
      set offset [expr {$offset - $early_aim}]
    }
    set_clock_latency -clock [get_clocks $clock] $offset $pins
    puts "constraints: planned offset [format %+.1f $offset] ps on [llength $pins] $clock registers ($registers)"
  }
}

# The cell pairs that build a product's late offsets (clkbuf_offset_N_a and _b, made after the tree) take the cells,
# among those named (buffers only in the second place), whose mean arrival at their registers lands nearest the offset and its aim from the mean of
# the clock's registers that the schedule does not move. The skew check takes the midpoint of the early and the late
# arrival at the slow corner, which is the late arrival over the late derate; with both corners loaded the early
# arrival is the fast corner's, so the late one is taken here. Wires are as estimated at the time of the call.
proc size_late_offset_cells {schedule aim cells} {
  global clock_late_derate
  set block [ord::get_db_block]
  set masters [lmap name $cells {[ord::get_db] findMaster $name}]
  set rows {}
  set moved {}
  set source [open $schedule]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    lassign [split $line \t] clock patterns offset
    lappend moved {*}$patterns
    if {$offset > 0} {
      lappend rows [list $clock $patterns $offset]
    }
  }
  close $source
  proc midpoint_of {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise] / $::clock_late_derate}]
    }
    expr {$sum / [llength $pins]}
  }
  foreach row $rows {
    lassign $row clock patterns offset
    set others {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
      }
      set name [get_full_name $pin]
      set scheduled 0
      foreach pattern $moved {
        if {[string match $pattern $name]} {
          set scheduled 1
        }
      }
      if {!$scheduled} {
        lappend others $pin
      }
    }
    set mean_other [midpoint_of $others]
    set target [expr {$offset + $aim}]
    set built {}
    for {set index 0} {[set first [$block findInst "clkbuf_offset_${index}_a"]] ne "NULL"} {incr index} {
      set second [$block findInst "clkbuf_offset_${index}_b"]
      set pins {}
      foreach iterm [[[$second findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set cell [get_cells [[$iterm getInst] getName]]
          lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
        }
      }
      set name [get_full_name [get_cells -of_objects [lindex $pins 0]]]
      set ours 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set ours 1
        }
      }
      if {!$ours} {
        continue
      }
      # The pairs are held against the repairs, not against this pick
      foreach inst [list $first $second] {
        $inst setDoNotTouch 0
      }
      set best ""
      foreach master_a $masters {
        foreach master_b $masters {
          # Only a buffer drives the registers, for their clock slew; a delay cell may stand first
          if {![string match BUF* [$master_b getName]]} {
            continue
          }
          $first swapMaster $master_a
          $second swapMaster $master_b
          set error [expr {[midpoint_of $pins] - $mean_other - $target}]
          if {$best eq "" || abs($error) < abs([lindex $best 2])} {
            set best [list $master_a $master_b $error]
          }
        }
      }
      $first swapMaster [lindex $best 0]
      $second swapMaster [lindex $best 1]
      foreach inst [list $first $second] {
        $inst setDoNotTouch 1
      }
      lappend built [lindex $best 2]
    }
    if {![llength $built]} {
      error "size_late_offset_cells: no cell pair clocks the registers of $patterns"
    }
    puts [format "constraints: late offset %+.0f ps (%s) on %d cell pairs, %+.1f to %+.1f ps from %+.1f ps asked" $offset \
      [lindex $patterns 0] [llength $built] [tcl::mathfunc::min {*}$built] [tcl::mathfunc::max {*}$built] $target]
  }
}
