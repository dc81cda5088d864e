set_clock_latency -source 5 [get_clocks clk]
