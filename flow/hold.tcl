source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

# The shift mode is repaired in a second session on the functional result
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set from [dict get {func cts shift hold_func} $mode]
set to [dict get {func hold_func shift hold} $mode]

read_db $results_dir/$from.odb
set ::clock_tree_built 1
read_constraints [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
# The delay cells, which the platform bars with the other small cells, take far less area for hold than buffers
unset_dont_use [get_lib_cells $hold_delay_cells]
estimate_parasitics -placement

# SCAN CLOCK WIRE
# scan_clk is a constant in functional mode, so the tree left its wire to the two clock muxes unbuffered
if {$mode eq "shift"} {
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement
}

# HOLD REPAIR
# Setup is held at the slow corner while buffers are added for hold at both
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
estimate_parasitics -placement

# The delay cells are weak, and a long wire behind one breaks the slew limit once it is routed
repair_design -slew_margin $hold_slew_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SETUP AFTER HOLD
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  detailed_placement
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  puts "hold: $mode $corner setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

global_connect
write_db $results_dir/$to.odb
write_def $results_dir/$to.def
