# clk at 300 ps in place of 1111 ps, and 300 ps of hold uncertainty in place of 10 ps, for check-flat-timing-bad
s/create_clock -name clk -period 1111 /create_clock -name clk -period 300 /
s/set_clock_uncertainty -hold 10 \[get_clocks clk\]/set_clock_uncertainty -hold 300 [get_clocks clk]/
