source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

# PORT TIMING AS THE FLOW SEES IT
# The final layout in one mode, read as the flow's extracted-wire sessions read it (eco and final stages). For
# each clock it prints the reference registers of the port delays with their arrivals, and the worst setup and
# hold slack of each port group at each corner. scripts/port_correlation.py sets these beside the sign-off timing
# output.
set mode $::env(PORT_MODE)
set layout [expr {[info exists ::env(PORT_LAYOUT)] ? $::env(PORT_LAYOUT) : "$results_dir/final.odb"}]

read_db $layout
set ::clock_tree_built 1
set_mode $mode
read_constraints [dict get $mode_sdc $mode] [list $mode slow fast]
guard_sram_hold
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  read_second_mode shift func
}
source $platform_dir/setRC.tcl
read_extracted_wires $results_dir/port_correlation_$mode.spef
apply_port_delays

# REFERENCES
# Input delays count from these registers, output delays from their late (setup) or early (hold) arrival
if {![dict exists $port_references $mode]} {
  error "port_correlation: no port references in mode $mode"
}
dict for {clock scenes} [dict get $port_references $mode] {
  foreach {scene delay} {slow max fast min} {
    if {![dict exists $scenes $scene]} {
      error "port_correlation: no reference of $clock in scene $scene"
    }
    lassign [dict get $scenes $scene] pin early late mean count
    set middle [expr {($early + $late) / 2}]
    puts [format "port_correlation mean %s %s %s %.2f %d" $mode $clock $scene $mean $count]
    puts [format "port_correlation reference %s %s %s %s %s %.2f" $mode $clock $delay $scene [get_full_name $pin] $middle]
  }
}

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
