source flow/settings.tcl
source flow/constraints.tcl
source flow/views_common.tcl

set corner $::env(VIEWS_CORNER)
set flat_file $::env(CHECK_FLAT)
set output_load 10.0                           ;# fF, as the constraints' set_load

read_corner_liberty $corner
read_db $input_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $views_dir/$design_top.spef

# FLAT TIMING AT THE MODEL'S CONDITIONS
# The model's constraints again, with every port delay at 0 on the port's own clock, no driver and no
# uncertainty, so that each path's arrival and required time give what the model's arc should hold
file mkdir [file dirname $flat_file]
set model_sdc [file rootname $flat_file].sdc
write_model_constraints $func_sdc $model_sdc
set port_clocks [read_constraints_without_port_delays $model_sdc]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $output_load [all_outputs]
dict for {name clocks} $port_clocks {
  set port [get_ports $name]
  foreach clock $clocks {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock -add_delay $port
    } else {
      set_output_delay 0 -clock $clock -add_delay $port
    }
  }
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set last [lindex [get_property [lindex $ends 0] points] end]
  return [list [get_property $last arrival] [get_property $last required]]
}

set output [open $flat_file w]
puts $output "# corner $corner load_ff $output_load"

# SETUP AND HOLD AT THE INPUTS
# With the SDC's derates, which the model's checks hold
dict for {name clocks} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set late [worst_path -${edge}_from $port -to [get_clocks $clock] -path_delay max]
      set early [worst_path -${edge}_from $port -to [get_clocks $clock] -path_delay min]
      set setup [expr {[llength $late] ? [format %.2f [expr {[lindex $late 0] - [lindex $late 1] + $period}]] : "none"}]
      set hold [expr {[llength $early] ? [format %.2f [expr {[lindex $early 1] - [lindex $early 0]}]] : "none"}]
      puts $output "$name\t$clock\tsetup\t$edge\t$setup"
      puts $output "$name\t$clock\thold\t$edge\t$hold"
    }
  }
}

# CLOCK TO OUTPUT
# The model's clock-to-output arcs hold no derate, so the global derates are taken off here
set_timing_derate -early 1.0
set_timing_derate -late 1.0
dict for {name clocks} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] ne "output"} {
    continue
  }
  foreach clock $clocks {
    foreach edge {rise fall} {
      set late [worst_path -from [get_clocks $clock] -${edge}_to $port -path_delay max]
      set early [worst_path -from [get_clocks $clock] -${edge}_to $port -path_delay min]
      puts $output "$name\t$clock\tlate\t$edge\t[expr {[llength $late] ? [format %.2f [lindex $late 0]] : "none"}]"
      puts $output "$name\t$clock\tearly\t$edge\t[expr {[llength $early] ? [format %.2f [lindex $early 0]] : "none"}]"
    }
  }
}
close $output
puts "check_timing_models: flat figures of [dict size $port_clocks] ports in $flat_file"
