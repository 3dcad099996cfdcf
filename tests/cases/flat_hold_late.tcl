# clk's hold window 500 ps longer, as with a capture clock 500 ps late
set_clock_uncertainty -hold 508 [get_clocks clk]
