# OUTLINE
# Fixed at RTL freeze: the synthesized netlist's 9,851 um2 of cell footprint and 14,233 um2 of macros at 52% in
# 2:1 give a core of 304.4 x 152.3 um, and the die adds the margin on every side (308.7 x 156.6 um)
set core_sites 5637                            ;# 0.054 um each
set core_rows 564                              ;# 0.270 um each

# MACROS
# All 18 macros stand in one row under the north band: the receive buffer in two rows of facing pairs and the
# error log column at the west end, the ring's lane pairs at the east end
set macro_layout single_row
set ring_macros 8
set rx_buffer_macros 8
set error_log_macros 2
set north_band 12.0                            ;# rows above the macro row
set ring_channel 11.0
set rx_buffer_channel 10.0
set rx_buffer_gap 10.0                         ;# between the two rows of receive-buffer pairs
set error_log_channel 10.0
set edge_column 16.0                           ;# least logic width at the west and east ends of the macro row
set macro_orientations [dict create \
  fakeram_256x128 {MY R0} fakeregfile_128x64 {MY R0} fakeram7_256x34 {MY R0}]

# CLOCK TREE
# The tree's skew bound. With the pin's wire bare, 50 ps gives the lower mean lclk insertion on this tree: 319.3 ps
# against 321.1 ps at 70 ps, at global route (runs B2 and B3).
set tree_skew_bound 50
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set early_offset_aim 0.0                       ;# ps asked of the tree beyond an early offset
# The wire from the lclk pin to its mux keeps one buffer, beside the pin: the tree builder's two stages there took
# 61.8 ps to the mux (release 2.0). The mux keeps the LVT cell that the builder gave it.
set clock_port_buffer BUFx24_ASAP7_75t_SL
set clock_mux_cell OA222x2_ASAP7_75t_L
set late_offset_cells {}                       ;# late offsets are asked of the tree
set late_offset_cell_aim 0.0                    ;# ps beyond a late offset built by cells of its own

set scan_fclk_lead 0.0                         ;# ps, fclk registers before lclk registers in scan shift
set scan_balance_trim_cells {}                  ;# the last scan balance buffer keeps the flow's cell

# POWER GRID
set rx_buffer_m5_offset 1.0                    ;# three VDD and four VSS M5 straps over each receive-buffer macro

# PINS
# Ranges are in um from the die's lower left corner
set pin_groups {
  south {phy_rx_valid phy_rx_sof phy_rx_data[*]} 5 100
  south {lclk lrst_n} 101 109
  south {phy_tx_valid phy_tx_sof phy_tx_data[*]} 110 285
  north {fab_rx_valid fab_rx_sof fab_rx_data[*] fab_rx_credit} 5 100
  north {fclk frst_n} 101 109
  north {pl_tx_valid pl_tx_sof pl_tx_cfg pl_tx_data[*] pl_tx_ready pl_cfg_ready pl_cfg_rsp_valid pl_cfg_rsp_data[*]} 110 285
  west {scan_clk scan_en test_mode scan_in[*] scan_out[*]} 2 12
  west {ha_in_data[*]} 14 -16
  east {ha_out_data[*]} 14 -16
}

# SKEW SCHEDULE
set skew_schedule flow/skew_schedule.tsv               ;# offsets planned and built
