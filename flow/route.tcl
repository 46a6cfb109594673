source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

read_db $results_dir/global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# SRAM PIN ACCESS
# The receive-buffer macros keep a 76 nm gap between their M4 pins and their M4 obstruction. A via dropped from
# M5 onto such a pin leaves its M4 enclosure too near the obstruction, so V4 is blocked along every macro's pin
# edge and each pin is reached along its own M4 track from the channel.
set block [ord::get_db_block]
set cut_layer [[$block getTech] findLayer V4]
set reach [expr {round(0.15 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? "" : $iterm}}] {}] 0] getBBox]
  set edge [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? [$box xMin] : [$box xMax]}]
  odb::dbObstruction_create $block $cut_layer [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# DETAILED ROUTE
# Signals keep to M2-M7, and M8 and M9 carry only the supply straps
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $results_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
check_wiring

global_connect
write_db $results_dir/routed.odb
write_def $results_dir/routed.def
