source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
source flow/ports.tcl

read_db $results_dir/scan.odb
read_constraints $func_sdc
apply_planned_offsets $skew_schedule
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# FIRST PLACEMENT
# A quick placement gives the scan flops places to stitch by
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
write_db $results_dir/stitched.odb
write_def $results_dir/stitched.def

# SPARES
# Fixed after the first placement, so that the incremental placement spreads the logic around them
source flow/spares.tcl

# GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# REPAIR
buffer_ports
puts "place: [place_port_buffers [ord::get_db_block]] port buffers moved beside their pins"
detailed_placement
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Sizing and buffering along the placed paths. Without it the placed paths keep the buffers that the
# slew repair gave them, several hundred ps slower than the sizing that the clock-tree stage then does.
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SUPPLY CHECK
global_connect
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "place: [llength $floating] supply pins are unconnected, such as [lindex $floating 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source flow/spare_record.tcl
write_spare_record $results_dir/spares_placed.txt

write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
