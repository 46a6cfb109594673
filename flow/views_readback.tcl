source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set mode $::env(VIEWS_MODE)
set sdc_file $views_dir/$design_top.$mode.sdc

# A top-level session has neither the sign-off installation nor the flow's procs, so the file must name
# neither
set source [open $sdc_file]
set text [read $source]
close $source
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival read_constraints} {
  if {[string first $word $text] >= 0} {
    error "views_readback: $sdc_file still names $word"
  }
}

# PLAIN SESSION
# Every object query of the file must find something, which read_sdc alone would only warn about
read_verilog $views_dir/$design_top.v
link_design $design_top
read_constraints $sdc_file
read_spef $views_dir/$design_top.spef

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  error "views_readback: $sdc_file creates no clock"
}
puts "views_readback: $mode clocks $clocks setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
