# Reads a mode's constraints with every pattern of an object query held to find something, so that a
# constraint that matches nothing stops the flow instead of being dropped with a warning
proc read_constraints {file} {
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
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::${query}_as_given ::$query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}
