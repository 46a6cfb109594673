# PERIODS
set lclk_period 1000
set fclk_period 909

# SCAN PORTS
# 20% of each chain's clock period is left outside the block, rounded up to the ps
set lclk_scan_budget 200
set fclk_scan_budget 182

# CLOCK CROSSINGS
# 88% of the shorter capture period (fclk), which leaves 109 ps for the capture flop's setup, the uncertainty and
# the skew between the two trees
set crossing_bound 800
