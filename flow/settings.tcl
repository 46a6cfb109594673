# DESIGN
set design_top $::env(DESIGN_TOP)
set results_dir $::env(FLOW_RESULTS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threshold_flavors $::env(FLOW_VT)
set func_sdc $::env(FLOW_SDC)
set mode_sdc [dict create func $func_sdc shift constraints/shift.sdc]

set ring_master fakeram_256x128
set rx_buffer_master fakeregfile_128x64
set error_log_master fakeram7_256x34

# FLOORPLAN
set core_margin 2.16                           ;# core to die on every side
set core_utilization 0.52                      ;# planned start, cells and macros over the core
set core_aspect 0.5                            ;# height over width
set macro_halo 1.0
set row_min_width 14.0                         ;# shorter row pieces get no taps and are removed

# PRODUCT
# Outline, macro arrangement and pin stretches of the product being built
source flow/products/$design_top.tcl

# PINS
set port_band 12.0                             ;# depth of the band that holds an interface's registers
set port_band_overhang 5.0                     ;# a slice of the band reaches this far past its pins
set port_slice 32                              ;# ports whose registers share one slice of the band
set vertical_pin_layer M5
set horizontal_pin_layer M4

# POWER
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 4.32
set macro_m5_pitch 2.16                        ;# straps over the SRAMs, which draw 3 mW each
set m8_width 0.544                              ;# the M6 and M7 pads of the stacks from M5 take this height, and M6 allows 640 nm
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8                              ;# halved from 21.6: the receive buffer dropped 3.4% at sign-off

# SCAN
set scan_chains {lclk 14 fclk 2}               ;# chains per clock domain, numbered in this order
set scan_port_drive 4                          ;# fclk output port registers take SDFHx4
set scan_strip 10.0                            ;# width of the strips that a chain snakes through

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7

# SPARES
# Grid groups take about 1.5% of the standard-cell area; the cluster holds twice each kind that the counter clear
# needs (the design plan's sizing of the spare cells)
set spare_tile 15.0                            ;# um, one grid group in each tile with room for it
set spare_flavor R
set spare_group {INVx1 2 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO22x1 1 OAI22x1 1 XOR2x2 1 BUFx4 1
  HB1xp67 1 HB2xp67 1 HB3xp67 1 HB4xp67 1 DFFHQNx1 1}
set spare_cluster_group {INVx1 2 NAND2x1 1 NOR2x1 2 AND2x2 3 OR2x2 1 AO22x1 1 OAI22x1 1 XOR2x2 1 BUFx4 2
  HB1xp67 1 HB2xp67 1 HB3xp67 1 HB4xp67 1 DFFHQNx1 1}
set spare_clusters {
  {u_cfg_regs.* u_err_monitor.* u_link_rx.*} 10
  {u_tx_ingress.in_cfg* u_tx_ingress.in_data?[0-9]?$* u_tx_ingress.in_data?1[0-5]?$*} 12
}
set spare_cluster_reach 8.0                    ;# um around each cluster point
set spare_tie_high {NAND2 AND2 AO22 OAI22}     ;# these take their inputs high, the rest low

# CHECKS
set utilization_limit 0.70                     ;# cells, taps and macros over the core after placement
set port_register_reach 40.0                   ;# longest distance from a port register to its pin
set top_signal_layer M7
set supply_pin_layer M9

# TIMING REPORT
# Causes of long paths, each by the start and end that its paths have. The first cause that matches counts.
set path_causes {
  "ring write data"            {^u_tx_ingress\.}                {^u_replay_ring\..*u_macro/}
  "ring read into T0"          {^u_replay_ring\.}               {^u_tx_pipe\.t0_}
  "syndrome sums and decode"   {^u_rx_front\.|^u_rs_decoder\.s[01]\[} {^u_rs_decoder\.}
  "ack loop"                   {^u_(rs_decoder\.syndrome|crc_check|link_rx)} {^u_(link_rx|err_monitor|tx_framer|tx_pipe)\.}
  "check bytes"                {^u_tx_pipe\.t[01]_}              {^u_tx_pipe\.(t1_class|phy_tx)}
  "CRC trees"                  {}                               {^u_crc_check|^u_tx_pipe\.(t0_crc|t1_|crc)}
  "counter carries"            {^u_(cfg_regs|err_monitor|tx_framer)\.} {^u_(cfg_regs|err_monitor|tx_framer)\..*count}
  "configuration decode"       {^u_tx_ingress\.in_}              {^u_cfg_regs\.}
  "fclk ports"                 {^(ha_in_data|u_ha_pipe|u_fab_egress|fab_rx_)} {^(ha_out_data|u_ha_pipe|u_fab_egress|fab_rx_)}
  "protocol ingress ports"     {^pl_}                           {}
}

# CLOCK TREE
set clock_layer M5                             ;# tree wires are estimated on the layer they are routed on
set clock_flavor SLVT                          ;# tree buffers only, to keep lclk insertion near 350 ps
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_options {}                      ;# the tool layer may add its own
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set late_offset_aim 7.0                         ;# ps asked of the tree beyond a late offset: routed, the 35 ps verdict offset fell 10 to 17 ps short
set clock_late_derate 1.05                      ;# the constraints' late derate, for the midpoint arrival (func.sdc)
set insertion_limited_clocks {lclk}             ;# balanced with the PHY, so their insertion is bounded
set root_clearance 3.0                          ;# from a macro edge to a clock mux moved off it
set channel_reach 8.0                           ;# half the widest macro channel
set clock_gate_cluster 24                     ;# registers behind one copy of a clock gate
set clock_gate_copy ICGx4_ASAP7_75t_L
set cluster_gap 20.0                            ;# um; an empty stretch this wide between registers splits their clock gate

# REPAIR
set setup_margin 5.0
set hold_margin 5.0
set reset_wire_bound 350.0                     ;# ps, in the global-route repair only, against 500 in the constraints
set route_setup_margin 20.0                    ;# kept at global route: routed wires took up to 15 ps from the syndrome paths
set wire_estimate_setup {}                      ;# the tool layer may add its own
set sram_hold_uncertainty 20.0                 ;# ps at the SRAM clock pins, against 10 in the constraints
set slew_margin 20                              ;# percent of the slew limit kept in hand for routing
set hold_slew_margin 35                        ;# behind the weak delay cells
set hold_repair_options {}                      ;# the tool layer may add its own
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
set scan_balance_buffer BUFx2_ASAP7_75t_SL         ;# on scan_clk's branch into the earlier tree's mux, SLVT as the tree so that the balance holds at both corners
set scan_balance_step 20.0                     ;# first guess of one buffer's delay, in ps
set scan_balance_limit 8

# ROUTING
set routing_adjustment 0.25                    ;# share of each layer's tracks kept back in global routing
set filler_cells [concat {*}[lmap tag {R L SL} {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]

# TOOL OPTIONS
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
  source $::env(FLOW_TOOL_OPTIONS)
}
