# CLOCKS
create_clock -name lclk -period $lclk_period [get_ports lclk]
create_clock -name fclk -period $fclk_period [get_ports fclk]

set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -setup 27 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks {lclk fclk}]

# MODE
# In functional mode the clock muxes pass lclk and fclk to the roots, not scan_clk
set_case_analysis 0 [get_ports test_mode]
# In functional mode scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_clk low in functional mode, and it reaches only the muxes' unselected inputs
set_case_analysis 0 [get_ports scan_clk]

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

# LCLK PORTS
set lclk_outside [at_mean_arrival lclk]

set phy_rx [get_ports {phy_rx_valid phy_rx_sof phy_rx_data[*]}]
set_input_delay {*}$lclk_outside -max 350 $phy_rx
set_input_delay {*}$lclk_outside -min 0 $phy_rx

set phy_tx [get_ports {phy_tx_valid phy_tx_sof phy_tx_data[*]}]
set_output_delay {*}$lclk_outside -max 350 $phy_tx
set_output_delay {*}$lclk_outside -min 0 $phy_tx

set pl_in [get_ports {pl_tx_valid pl_tx_sof pl_tx_cfg pl_tx_data[*]}]
set_input_delay {*}$lclk_outside -max 450 $pl_in
set_input_delay {*}$lclk_outside -min 0 $pl_in

set pl_out [get_ports {pl_tx_ready pl_cfg_ready pl_cfg_rsp_valid pl_cfg_rsp_data[*]}]
set_output_delay {*}$lclk_outside -max 450 $pl_out
set_output_delay {*}$lclk_outside -min 0 $pl_out

# FCLK PORTS
set fclk_outside [at_mean_arrival fclk]

set fab_in [get_ports fab_rx_credit]
set_input_delay {*}$fclk_outside -max 455 $fab_in
set_input_delay {*}$fclk_outside -min 0 $fab_in

set fab_out [get_ports {fab_rx_valid fab_rx_sof fab_rx_data[*]}]
set_output_delay {*}$fclk_outside -max 455 $fab_out
set_output_delay {*}$fclk_outside -min 0 $fab_out

set ha_in [get_ports {ha_in_data[*]}]
set_input_delay {*}$fclk_outside -max 500 $ha_in
set_input_delay {*}$fclk_outside -min 0 $ha_in

set ha_out [get_ports {ha_out_data[*]}]
set_output_delay {*}$fclk_outside -max 500 $ha_out
set_output_delay {*}$fclk_outside -min 0 $ha_out

# SCAN PORTS
# Chains 0 to 13 hold lclk flops and chains 14 and 15 fclk flops, so each scan pin is timed on its own chain's clock
set lclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set lclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$lclk_outside -max $lclk_scan_budget $lclk_scan_in
set_input_delay {*}$lclk_outside -min 0 $lclk_scan_in
set_output_delay {*}$lclk_outside -max $lclk_scan_budget $lclk_scan_out
set_output_delay {*}$lclk_outside -min 0 $lclk_scan_out

set fclk_scan_in [get_ports {scan_in[14] scan_in[15]}]
set fclk_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$fclk_outside -max $fclk_scan_budget $fclk_scan_in
set_input_delay {*}$fclk_outside -min 0 $fclk_scan_in
set_output_delay {*}$fclk_outside -max $fclk_scan_budget $fclk_scan_out
set_output_delay {*}$fclk_outside -min 0 $fclk_scan_out

# RESETS
# lrst_n and frst_n are asynchronous at the pins and reach only reset synchronizers, so their wire is bounded instead of timed to a clock
set_max_delay 500 -ignore_clock_latency -from [get_ports {lrst_n frst_n}]
# Removal is covered by the synchronizers, which release the reset on their own clock
set_false_path -hold -from [get_ports {lrst_n frst_n}]

# CLOCK CROSSINGS
# lclk and fclk are asynchronous and meet only at the first stage of two-flop synchronizers (Gray flit pointers, halt flags), so the
# crossing is bounded below one fclk period to keep the bits of a Gray pointer within one capture edge of each other
set sync_inputs [get_pins {*.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lclk] -to $sync_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to $sync_inputs
# The same crossings have no hold relation, since the synchronizer takes either value
set_false_path -hold -from [get_clocks lclk] -to $sync_inputs
set_false_path -hold -from [get_clocks fclk] -to $sync_inputs
