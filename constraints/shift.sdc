# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# In scan shift the clock muxes pass scan_clk to the lclk and fclk roots
set_case_analysis 1 [get_ports test_mode]
# In scan shift scan flops take SI and clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while scan_clk shifts, and they reach only the muxes' unselected inputs
set_case_analysis 0 [get_ports {lclk fclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are characterized at one typical condition and are used at every corner, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The test controller drives and samples every pin on scan_clk, with 20% of the period outside the block
set scan_outside [at_mean_arrival scan_clk]

# The resets are left out here and bounded below
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {lrst_n frst_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan_outside -max 2000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$scan_outside -max 2000 $outputs
set_output_delay {*}$scan_outside -min 0 $outputs

# RESETS
# lrst_n and frst_n are asynchronous at the pins and reach only reset synchronizers, so their wire is bounded instead of timed to scan_clk
set_max_delay 500 -ignore_clock_latency -from [get_ports {lrst_n frst_n}]
# Removal is covered by the synchronizers, which release the reset on scan_clk
set_false_path -hold -from [get_ports {lrst_n frst_n}]
