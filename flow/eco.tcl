source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

read_db $results_dir/routed.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
unset_dont_use [get_lib_cells $hold_delay_cells]

# TIMING ON EXTRACTED WIRES
read_extracted_wires $results_dir/eco_before.spef
report_check_types -max_slew -max_capacitance -violators -digits 1
foreach corner {slow fast} {
  puts "eco: before $corner setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

# REPAIRS
# Slew and hold misses that show only on the routed wires are repaired, and the touched nets routed again
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
check_wiring

read_extracted_wires $results_dir/eco_after.spef
report_check_types -max_slew -max_capacitance -violators -digits 1
foreach corner {slow fast} {
  puts "eco: after $corner setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

global_connect
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
