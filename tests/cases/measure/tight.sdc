source constraints/func.sdc

# Margins far past the period, so that every setup and hold check of clk fails.
set_clock_uncertainty -setup 900 [get_clocks clk]
set_clock_uncertainty -hold 400 [get_clocks clk]
