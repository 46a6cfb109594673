source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

# The shift mode is repaired in a second session on the functional result
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set from [dict get {func routed shift eco_func} $mode]
set to [dict get {func eco_func shift eco} $mode]

read_db $results_dir/$from.odb
set ::clock_tree_built 1
set_mode $mode
read_constraints [dict get $mode_sdc $mode] [list $mode slow fast]
guard_sram_hold
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  read_second_mode shift func
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
unset_dont_use [get_lib_cells $hold_delay_cells]

# TIMING ON EXTRACTED WIRES
read_extracted_wires $results_dir/${to}_before.spef
apply_port_delays
report_check_types -max_slew -max_capacitance -violators -digits 1
foreach scene $timing_scenes {
  puts "eco: $mode before $scene setup [format %.1f [worst_slack -max -corner $scene]] hold [format %.1f [worst_slack -min -corner $scene]]"
}

# REPAIRS
# Slew and hold misses that show only on the routed wires are repaired, and the touched nets routed again
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin 5

  # test_mode, scan_clk and scan_en are constants in both modes, so the repairs above leave their nets alone, and
  # hold cells that later steps put on the scan_en tree are never checked. The case analysis is lifted for one
  # repair of their slew, as in the tree stage.
  unset_case_analysis [get_ports {test_mode scan_clk scan_en}]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {test_mode scan_clk scan_en}]

  # Setup misses that only the routed wires show are sized away here, ahead of the hold repair that keeps them
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results_dir/${to}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
check_wiring

read_extracted_wires $results_dir/${to}_after.spef
report_check_types -max_slew -max_capacitance -violators -digits 1
foreach scene $timing_scenes {
  puts "eco: $mode after $scene setup [format %.1f [worst_slack -max -corner $scene]] hold [format %.1f [worst_slack -min -corner $scene]]"
}

# The functional setup after this stage is held against it in the final stage, since the shift session's delay
# cells can lengthen functional paths that it does not time
if {$mode eq "func"} {
  set record [open $results_dir/eco_setup.txt w]
  puts $record [format %.1f [worst_slack -max -corner slow]]
  close $record
}

global_connect
write_db $results_dir/$to.odb
write_def $results_dir/$to.def
