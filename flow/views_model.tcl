source flow/settings.tcl
source flow/constraints.tcl
source flow/views_common.tcl

set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner

read_db $input_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $views_dir/$design_top.spef

# FUNCTIONAL MODE WITHOUT PORT DRIVERS
file mkdir $views_dir/work
set model_sdc $views_dir/work/func_model.sdc
write_model_constraints $func_sdc $model_sdc
read_constraints $model_sdc
set_propagated_clock [all_clocks]
puts "views_model: $corner setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

# TIMING MODEL
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views_dir/${design_top}_$corner.lib
