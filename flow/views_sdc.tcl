source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
source flow/views_common.tcl

set mode $::env(VIEWS_MODE)

read_db $input_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $views_dir/$design_top.spef

# PLAIN CONSTRAINTS
# The port budgets are read on the routed tree at the slow corner, so each at_mean_arrival is written out
# as the reference pin that it chose there
read_constraints [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
write_sdc $views_dir/$design_top.$mode.sdc
