# A core clock of 300 ps, which no path of the design meets, on top of the
# real constraints.
source constraints/bre_top.func.sdc
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
