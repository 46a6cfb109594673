# Reads a mode's constraint files in order, with every pattern of an object query held to find something, so that
# a constraint that matches nothing stops the flow instead of being dropped with a warning
proc read_constraints {files {port_timing {}}} {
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

  # PORT DELAYS HELD BACK
  # Given a mode with its setup and hold scenes, the port delays that count from a reference register are kept
  # for apply_port_delays, which sets them once the session has its wires and its final tree
  if {[llength $port_timing]} {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::${command}_as_given
      proc ::$command {args} [string map [list TIMING [list $port_timing] COMMAND $command] {
        if {"-reference_pin" ni $args} {
          return [COMMAND_as_given {*}$args]
        }
        dict lappend ::held_port_delays TIMING [list COMMAND [lrange $args 0 end-1] [lindex $args end]]
        return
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
  if {[llength $port_timing]} {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::${command}_as_given ::$command
    }
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

# PORT DELAYS ON THE STAGE'S WIRES
# Sign-off times each mode and corner in a session of its own with the wires read first, counts the port delays
# from the register nearest that corner's mean clock arrival, and takes that register's arrival as a latency: the
# late one for setup and the early one for hold, without reconvergence credit. This timer takes a reference register
# as a capture clock instead (early for output setup, late for output hold, with credit), and the constraints pick
# it when they are read, before a stage has its wires. So the held-back delays are set here, after the wires and
# the tree's last change: inputs from the register nearest the mean of the setup scene (maximum delays) or of the
# hold scene (minimum delays), outputs as numbers against the clock's ideal edge, from the same register's late or
# early arrival. One number serves both corners of a session, so output setup at the fast corner and output hold
# at the slow corner, which never bind, are read optimistically here.
proc apply_port_delays {} {
  global held_port_delays port_references
  if {![info exists held_port_delays] || ![dict size $held_port_delays]} {
    error "apply_port_delays: no port delays were held back"
  }
  set port_references {}
  set first_mode ""
  dict for {timing calls} $held_port_delays {
    lassign $timing mode setup_scene hold_scene
    if {$first_mode eq ""} {
      set first_mode $mode
    }
    if {$mode ne ""} {
      set_mode $mode
    }
    foreach call $calls {
      lassign $call command options ports
      set clock [lindex $options [expr {[lsearch -exact $options -clock] + 1}]]
      set clock [get_name [get_clocks $clock]]
      set at [lsearch -exact $options -reference_pin]
      set options [lreplace $options $at [expr {$at + 1}]]
      if {"-max" in $options} {
        set scene $setup_scene
        set side late
      } elseif {"-min" in $options} {
        set scene $hold_scene
        set side early
      } else {
        error "apply_port_delays: $command without -min or -max on [llength $ports] ports"
      }
      if {![dict exists $port_references $mode $clock $scene]} {
        dict set port_references $mode $clock $scene [scene_reference $clock $scene]
        lassign [dict get $port_references $mode $clock $scene] pin early late mean count
        puts [format "constraints: %s ports of %s count from %s in scene %s, early %.2f late %.2f ps, mean %.2f ps of %d registers" \
          $mode $clock [get_full_name $pin] $scene $early $late $mean $count]
      }
      lassign [dict get $port_references $mode $clock $scene] pin early late
      set value [lindex $options end]
      set options [lrange $options 0 end-1]
      if {$command eq "set_input_delay"} {
        set_input_delay {*}$options -reference_pin $pin $value $ports
      } else {
        set_output_delay {*}$options [expr {$value - [set $side]}] $ports
      }
    }
  }
  if {$first_mode ne ""} {
    set_mode $first_mode
  }
  set held_port_delays {}
}

# {pin early late mean count}: the clock pin of the rising-edge register of a clock nearest its mean arrival in one scene, the
# midpoint of early and late, with macros and clock gates left out as sign-off leaves them out
proc scene_reference {clock scene} {
  set block [ord::get_db_block]
  set head "($clock ^) r "
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    lappend found [list [get_full_name $pin] $pin [expr {$early - $rise}] [expr {$late - $rise}]]
  }
  if {![llength $found]} {
    error "scene_reference: no register arrivals of $clock in scene $scene"
  }
  set sum 0.0
  foreach entry $found {
    set sum [expr {$sum + ([lindex $entry 2] + [lindex $entry 3]) / 2}]
  }
  set mean [expr {$sum / [llength $found]}]
  set ranked [lmap entry $found {list [expr {abs(([lindex $entry 2] + [lindex $entry 3]) / 2 - $mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin early late
  return [list $pin $early $late $mean [llength $found]]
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
