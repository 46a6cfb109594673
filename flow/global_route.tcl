source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

read_db $results_dir/hold.odb
set ::clock_tree_built 1
read_constraints $func_sdc {"" slow fast}
guard_sram_hold
guard_reset_wires
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
eval $wire_estimate_setup
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
unset_dont_use [get_lib_cells $hold_delay_cells]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
apply_port_delays
foreach corner {slow fast} {
  puts "global_route: before repair $corner setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
# The cell pairs of late offsets are sized again on the global routes, which moved them by up to 16 ps from their
# pick on the placement estimates
if {[llength $late_offset_cells]} {
  size_late_offset_cells $skew_schedule $late_offset_cell_aim $late_offset_cells
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "global_route: after repair $corner setup [format %.1f [worst_slack -max -corner $corner]] tns [format %.1f [total_negative_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

global_connect
write_guides $results_dir/global_route.guide
write_db $results_dir/global_route.odb
write_def $results_dir/global_route.def
