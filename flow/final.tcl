source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

# The ECO stage, where there is one, stands between routing and fill
set from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "routed"}]
read_db $results_dir/$from.odb
set ::clock_tree_built 1
read_constraints $func_sdc {"" slow fast}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# SPARES
# Every spare must be exactly as place left it
source flow/spare_record.tcl
compare_spare_record $results_dir/spares_placed.txt $results_dir/spares_final.txt

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $filler_cells $results_dir/final.v

# TIMING ON EXTRACTED WIRES
# A quick look at both corners; the sign-off command extracts and times the layout again
read_extracted_wires $results_dir/final.spef
apply_port_delays
foreach corner {slow fast} {
  puts "final: $corner setup [format %.1f [worst_slack -max -corner $corner]] tns [format %.1f [total_negative_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}

# SETUP AFTER THE ECO
# The shift repair of the ECO stage times the functional mode too and may spend its setup down to zero, but not
# below
if {$from eq "eco"} {
  set record [open $results_dir/eco_setup.txt]
  set eco_setup [string trim [read $record]]
  close $record
  set final_setup [worst_slack -max -corner slow]
  # The record holds a tenth of a ps, so a fall within that is no fall
  if {$final_setup < 0 && $final_setup < $eco_setup - 0.1} {
    error [format "final: slow-corner setup fell from %.1f ps after the functional ECO to %.1f ps" $eco_setup $final_setup]
  }
}

