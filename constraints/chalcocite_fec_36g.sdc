# PERIODS
set lclk_period 888.89
set fclk_period 800

# SCAN PORTS
# 20% of each chain's clock period is left outside the block, rounded up to the ps
set lclk_scan_budget 178
set fclk_scan_budget 160

# CLOCK CROSSINGS
# 800 ps, the bound of the 1.0 GHz product, is the whole fclk period here, so a Gray pointer bit could arrive a
# full capture edge after its neighbour. The bound is taken as there, at 88% of the shorter capture period
# (fclk): 0.88 x 800 = 704 ps.
set crossing_bound 704
