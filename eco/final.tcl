source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl
set eco_dir $::env(ECO_RESULTS)

# SPLICED LAYOUT
source flow/lefs.tcl
read_def $eco_dir/final.def
set ::clock_tree_built 1
read_constraints $func_sdc $hold_corner
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
check_placement -verbose

write_db $eco_dir/final.odb
write_verilog -remove_cells $filler_cells $eco_dir/final.v

# TIMING ON EXTRACTED WIRES
# A first look at both corners and at the new paths; the sign-off command extracts and times the layout again
read_extracted_wires $eco_dir/final.spef
foreach corner {slow fast} {
  puts "eco final: $corner setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

# NEW PATHS
# The worst setup at the slow corner and hold at the fast one through the output of each cell of the change
set file [open $eco_dir/new_paths.txt w]
puts $file "net\tdriver\tsetup_slow_ps\thold_fast_ps"
foreach net [lsort [lmap object [get_nets eco_*] {get_full_name $object}]] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco final: net $net has [llength $driver] drivers"
  }
  set setup [get_property $driver slack_max]
  set hold [get_property $driver slack_min]
  puts $file [format "%s\t%s\t%.1f\t%.1f" $net [get_full_name $driver] $setup $hold]
}
close $file
report_checks -path_delay max -corner slow -through [get_nets eco_*] -digits 1 -format end -group_path_count 5
report_checks -path_delay min -corner fast -through [get_nets eco_*] -digits 1 -format end -group_path_count 5
