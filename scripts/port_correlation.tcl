source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

# PORT TIMING AS THE FLOW SEES IT
# The final layout in one mode, read as the flow's extracted-wire sessions read it (eco and final stages). For
# each clock it prints the reference registers of the port delays and their arrivals on the extracted wires, with
# the register that a one-corner timing run would pick on the same wires, and the worst setup and hold slack of
# each port group at each corner. scripts/port_correlation.py sets these beside the sign-off timing output.
set mode $::env(PORT_MODE)
set layout [expr {[info exists ::env(PORT_LAYOUT)] ? $::env(PORT_LAYOUT) : "$results_dir/final.odb"}]

read_db $layout
set ::clock_tree_built 1
set_mode $mode
read_constraints [dict get $mode_sdc $mode] $hold_corner
guard_sram_hold
set_propagated_clock [all_clocks]

# REFERENCES AS READ
# The constraints resolve their references when they are read, so the setup and hold references that the flow
# used are taken from the written constraints
set written $results_dir/port_correlation_$mode.sdc
write_sdc -no_timestamp $written
set references {}
set sdc [open $written]
foreach line [split [read $sdc] \n] {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -(min|max) .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock delay pin]} {
    continue
  }
  dict set references $clock $delay $pin 1
}
close $sdc
if {![dict size $references]} {
  error "port_correlation: no port delay with a reference register in $written"
}

if {$mode eq "shift"} {
  read_second_mode shift func
}
source $platform_dir/setRC.tcl
read_extracted_wires $results_dir/port_correlation_$mode.spef

# ARRIVALS ON EXTRACTED WIRES
set table [open $results_dir/port_correlation_${mode}_arrivals.tsv w]
foreach clock [dict keys $references] {
  set arrivals [::clock_arrival::sinks $clock]
  foreach scene {slow fast} {
    if {![dict exists $arrivals $scene]} {
      error "port_correlation: no arrivals of $clock in scene $scene"
    }
    set pins [dict get $arrivals $scene]
    set mean [::clock_arrival::mean $pins]
    set by_name {}
    set nearest {}
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      dict set by_name $name $time
      puts $table [format "%s\t%s\t%s\t%.3f" $clock $scene $name $time]
      lappend nearest [list [expr {abs($time - $mean)}] $name]
    }
    set picked [lindex [lsort -real -index 0 [lsort -index 1 $nearest]] 0 1]
    puts [format "port_correlation mean %s %s %s %.2f %d" $mode $clock $scene $mean [dict size $pins]]
    puts [format "port_correlation nearest %s %s %s %s %.2f" $mode $clock $scene $picked [dict get $by_name $picked]]
    dict for {delay pinset} [dict get $references $clock] {
      foreach pin [dict keys $pinset] {
        if {![dict exists $by_name $pin]} {
          error "port_correlation: reference $pin of $clock has no arrival in scene $scene"
        }
        puts [format "port_correlation reference %s %s %s %s %s %.2f" $mode $clock $delay $scene $pin [dict get $by_name $pin]]
      }
    }
  }
}

close $table

# WORST SLACK BY PORT GROUP
set groups {
  phy_rx in {phy_rx_valid phy_rx_sof phy_rx_data[*]}
  phy_tx out {phy_tx_valid phy_tx_sof phy_tx_data[*]}
  pl_tx in {pl_tx_valid pl_tx_sof pl_tx_cfg pl_tx_data[*]}
  pl_cfg out {pl_tx_ready pl_cfg_ready pl_cfg_rsp_valid pl_cfg_rsp_data[*]}
  fab_rx in {fab_rx_credit}
  fab_rx out {fab_rx_valid fab_rx_sof fab_rx_data[*]}
  ha_in in {ha_in_data[*]}
  ha_out out {ha_out_data[*]}
  scan_in in {scan_in[*]}
  scan_out out {scan_out[*]}
}
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach scene {slow fast} {
    set worst {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -corner $scene $side $ports -group_path_count 100000 -endpoint_path_count 1]
      set slacks [lmap path $paths {get_property $path slack}]
      lappend worst [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    puts "port_correlation slack $mode $scene $group $direction [join $worst { }]"
  }
}
