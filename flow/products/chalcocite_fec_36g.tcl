# OUTLINE
# From the first synthesized netlist: 9,923 um2 of cell footprint and 19,851 um2 of macros at 52% in 2:1 give a
# core of 338.4 x 169.3 um, and the die adds the margin on every side (342.7 x 173.6 um)
set core_sites 6267                            ;# 0.054 um each
set core_rows 627                              ;# 0.270 um each

# MACROS
# Two rows of 84 um ring macros do not fit the core's height. The ring's four lanes of three banks take one row
# at the east end. The receive buffer and error log stand in a row of their own under the north band at the
# west end, with their read pins at the north end of each channel, next to the fabric egress and configuration
# registers of the north band. The ring row stands right under them.
set macro_layout buffers_over_ring
set ring_macros 12
set rx_buffer_macros 8
set error_log_macros 2
set north_band 12.0                            ;# rows above the buffer row
set ring_channel 11.0                          ;# one lane: 395 nets
set ring_lane_channel 15.0                     ;# the third banks of two lanes: 522 nets
set rx_buffer_channel 10.0
set error_log_channel 10.0
set edge_column 16.0                           ;# least logic width at the west and east ends of the rows
set macro_orientations [dict create \
  fakeram_256x128 {MY R0} fakeregfile_128x64 {R180 MX} fakeram7_256x34 {R180 MX}]

# CLOCK TREE
# The tree's skew bound. On release 2.0's tree 50 ps gave the lower mean lclk insertion (362 ps at 50 ps against
# 372 ps at 70 ps, runs C4 and C5). On release 2.1's tree, with the verdict offset built apart and the pin's wire
# bare, 70 ps gives the lower one: 328.8 ps against 352.0 ps at 50 ps, at global route (runs A10 and A11).
set tree_skew_bound 70
# The tree builds the planned offsets with its buffers, and a smaller one gives it finer steps
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Routed, the fclk input capture registers sat 31 ps early on average with 40 ps asked, and 56 ps with 60 ps asked
set early_offset_aim 8.0
# The wire from the lclk pin to its mux keeps the buffer beside the pin: the tree builder's tree of its own there took
# three stages, 63 to 76 ps, to the one mux. The mux keeps the LVT cell that the builder gave it.
set clock_port_buffer BUFx24_ASAP7_75t_SL
set clock_mux_cell OA222x2_ASAP7_75t_L
# Asked of the tree, the verdict offset lifted the whole lclk tree by 34 ps (mean 390.3 ps against 356.7 ps without
# it, release 2.1 diagnosis). The verdict registers are moved behind cell pairs of their own instead, after the tree.
set late_offset_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
# Routed, the verdict registers sat within 3 ps of their global-route arrivals in release 2.0 (C19)
set late_offset_cell_aim 1.0

# In scan shift the fclk registers see scan_clk this much before the lclk registers. The pass-through's inputs
# gain shift hold from it, while the lclk inputs lose a share through the mean. With the port delays counted as
# sign-off counts them, 13 ps gave the smallest input hold class at the hold stage: 179.5 um2 against 187.1, 201.9
# and 205.5 um2 at 20, 27 and 34 ps, with no output hold cells at any of them (release 2.2, runs L13 to L34).
set scan_fclk_lead 13.0
# The last balance buffer takes the size that lands nearest the asked lead, since one buffer moves it by about 15 ps
set scan_balance_trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# POWER GRID
# The first M5 strap over a receive-buffer macro stands 0.4 um from its west edge, which leaves room for four straps of
# each net over the macro's 8.36 um, where the 1.0 GHz product has three VDD straps
set rx_buffer_m5_offset 0.4

# PINS
# Ranges are in um from the die's lower left corner. The west stretches are those of the 1.0 GHz product, and
# the east ones end as far from the east edge.
set pin_groups {
  south {phy_rx_valid phy_rx_sof phy_rx_data[*]} 5 100
  south {lclk lrst_n} 101 109
  south {phy_tx_valid phy_tx_sof phy_tx_data[*]} 110 319
  north {fab_rx_valid fab_rx_sof fab_rx_data[*] fab_rx_credit} 5 100
  north {fclk frst_n} 101 109
  north {pl_tx_valid pl_tx_sof pl_tx_cfg pl_tx_data[*] pl_tx_ready pl_cfg_ready pl_cfg_rsp_valid pl_cfg_rsp_data[*]} 110 319
  west {scan_clk scan_en test_mode scan_in[*] scan_out[*]} 2 12
  west {ha_in_data[*]} 14 -16
  east {ha_out_data[*]} 14 -16
}

# SKEW SCHEDULE
set skew_schedule flow/skew_schedule_36g.tsv            ;# offsets planned for the tree, ideal latencies until then
