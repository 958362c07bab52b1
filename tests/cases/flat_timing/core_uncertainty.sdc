# a setup uncertainty of 400 ps, far past the period's 3%, leaves core_clk
# paths with negative setup slack
set_clock_uncertainty -setup 400 [get_clocks core_clk]
