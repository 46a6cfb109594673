source flow/settings.tcl
source flow/constraints.tcl
source flow/views_common.tcl

# Hold slack of chosen ports at the fast corner on the final layout, read as the flow reads it (both corners loaded,
# port delays set on the extracted wires by apply_port_delays), with both corners and one common reference (common), or
# with the fast corner alone, as a one-corner timing run reads it
set mode $::env(PORT_HOLD_MODE)
set session $::env(PORT_HOLD_SESSION)
set ports $::env(PORT_HOLD_PORTS)

if {$session in {flow common}} {
  source flow/corners.tcl
} elseif {$session eq "fast"} {
  define_corners fast
  read_corner_liberty fast
} else {
  error "port_hold: session is flow, common or fast, not $session"
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_constraints [dict get $mode_sdc $mode] [expr {$session eq "flow" ? [list "" slow fast] : ""}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/port_hold_$session.spef
if {$session in {flow common}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/port_hold_$session.spef
  }
} else {
  read_spef $results_dir/port_hold_$session.spef
}
if {$session eq "flow"} {
  apply_port_delays
}

foreach port $ports {
  set found [get_ports -quiet $port]
  if {![llength $found]} {
    error "port_hold: no port $port"
  }
  set paths [find_timing_paths -path_delay min -corner fast -through $found -group_path_count 1]
  if {![llength $paths]} {
    error "port_hold: no hold path through $port"
  }
  puts [format "port_hold %s %s %s %.1f" $mode $session $port [get_property [lindex $paths 0] slack]]
}
