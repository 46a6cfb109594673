# PRODUCT
set lclk_period 888.9
set fclk_period 800
