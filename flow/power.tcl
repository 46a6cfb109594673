source flow/settings.tcl
source flow/libraries.tcl

read_db $results_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps, and M8 and M9 straps over the whole block. M6 and M7 carry only the via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 crosses V6, whose cuts need 78 nm of pitch, and M8 to M9 needs 114 nm
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps over each macro join its M4 supply pins and rise to M8
define_pdn_grid -name macros -macro -cells [list $ring_master $error_log_master] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

# The receive-buffer macros draw the most current for their area. Their first strap is placed by product, and
# nearer the pin edge it makes room for a fourth strap of each net.
define_pdn_grid -name rx_buffer_macros -macro -cells [list $rx_buffer_master] -voltage_domains CORE
add_pdn_stripe -grid rx_buffer_macros -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset $rx_buffer_m5_offset
add_pdn_connect -grid rx_buffer_macros -layers {M4 M5}
add_pdn_connect -grid rx_buffer_macros -layers {M5 M8} -cut_pitch 0.078

pdngen

# M8 and M9 have no resistance in the platform, which stops the grid checks
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results_dir/power.odb
write_def $results_dir/power.def
