# clk's setup window 700 ps shorter, as with a 476 ps period
set_clock_uncertainty -setup 735 [get_clocks clk]
