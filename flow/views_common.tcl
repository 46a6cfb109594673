set input_dir [expr {[info exists ::env(VIEWS_INPUT)] ? $::env(VIEWS_INPUT) : $results_dir}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

# Reads the Liberty of one corner alone, cells first, since the first library sets the units (ps, fF), and
# macros last. The SRAM views have one typical condition, which serves both corners.
proc read_corner_liberty {corner} {
  global lib_dir threshold_flavors clock_flavor ring_master rx_buffer_master error_log_master
  set condition [dict get {slow SS fast FF} $corner]
  foreach flavor $threshold_flavors {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${condition}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${condition}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${condition}_nldm_220123.lib
  }
  if {$clock_flavor ni $threshold_flavors} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${clock_flavor}_${condition}_nldm_220122.lib.gz
  }
  foreach macro [list $ring_master $rx_buffer_master $error_log_master] {
    read_liberty $lib_dir/$macro.lib
  }
}

# Copies a mode's constraint files into one without the set_driving_cell lines. The port driver would otherwise
# count into every arc of a timing model, and the top level puts its own driver in front of the block.
proc write_model_constraints {sources target} {
  set output [open $target w]
  set dropped 0
  foreach source $sources {
    set input [open $source]
    foreach line [split [read -nonewline $input] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
          error "model constraints: a set_driving_cell line of $source goes on to the next line"
        }
        incr dropped
        continue
      }
      puts $output $line
    }
    close $input
  }
  close $output
  puts "model constraints: $target, $dropped set_driving_cell lines left out of [join $sources {, }]"
}

# Reads a mode's constraints with their port delays left out, and returns each port's clocks as the delays
# name them
proc read_constraints_without_port_delays {file} {
  set ::port_clocks {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::${command}_as_given
    proc ::$command {args} {
      set at [lsearch -exact $args -clock]
      if {$at < 0} {
        error "[lindex [info level 0] 0] without -clock: $args"
      }
      set clock [lindex $args $at+1]
      if {![llength [get_clocks -quiet $clock]]} {
        set clock [get_name $clock]
      }
      foreach port [lindex $args end] {
        set name [get_name $port]
        if {![dict exists $::port_clocks $name] || $clock ni [dict get $::port_clocks $name]} {
          dict lappend ::port_clocks $name $clock
        }
      }
    }
  }
  set failed [catch {read_constraints $file} message]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::${command}_as_given ::$command
  }
  if {$failed} {
    error $message
  }
  return $::port_clocks
}
