kind = "block"
kit = "asap7"
cells = 132000                 # twice the planned 66,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # M8 and M9 carry power
top_supply_layer = "M9"

# 3 mW per SRAM at 1.0 GHz, scaled to the macro's faster clock
[power]
macro_mw.fakeram_256x128 = 3.375
macro_mw.fakeram7_256x34 = 3.375
macro_mw.fakeregfile_128x64 = 3.75

# CLOCKS
# lclk 1.125 GHz (16 lanes at 36 GT/s, line rate over 512), fclk 1.25 GHz
[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fclk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
# The neighbours' delays in ps, as for the 1.0 GHz product
[[timing.port]]
name = ["phy_rx_*", "phy_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["pl_tx_*", "pl_cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["fab_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ha_in_*", "ha_out_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_flit_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_ack_latency_cycles"
max = 10

[[goal]]
figure = "bench_bypass_ack_latency_cycles"
max = 7

[[goal]]
figure = "bench_replay_latency_cycles"
max = 11

[[goal]]
figure = "bench_bypass_replay_latency_cycles"
max = 8

# OUTLINE
# Fixed at the speed grade's RTL freeze: cells 9,923 um2 and macros 19,851 um2 at 52% utilization, 2:1 wide east-west
[[goal]]
figure = "die_area_um2"
max = 59600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
