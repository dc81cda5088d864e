# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# SCAN
# Functional mode holds the scan enable low, so the scan muxes and clock gate test pins stay off.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The RAM has a typical-only view, so its arcs take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# DESCRIPTOR LANES
set_input_delay {*}$core -max 356 [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_output_delay {*}$core -max 400 [get_ports {desc0_ready desc1_ready}]
set_output_delay {*}$core -min 0 [get_ports {desc0_ready desc1_ready}]

# COPY PORTS
set_input_delay {*}$core -max 356 [get_ports copy*_ready]
set_input_delay {*}$core -min 0 [get_ports copy*_ready]
set_output_delay {*}$core -max 400 [get_ports {copy*_valid copy*_data*}]
set_output_delay {*}$core -min 0 [get_ports {copy*_valid copy*_data*}]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# SCAN PORTS
# Chains 0 to 19 run on the core clock and chain 20 on the APB clock.
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_input_delay {*}$core -max 356 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 356 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

# RESETS
# rst_n and presetn are asynchronous pins, each read only by a two-stage synchronizer in its own domain.
# Bound the wire to the first stage by one core period and drop the hold check, which has no meaning there.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every path between them ends in a two-stage synchronizer or in a register
# that loads held data under a synchronized request, so it is bounded by one core period without hold. The
# skew between two such paths is left free, because the APB side takes the command result one pclk edge
# after it sees done, and done rises one core cycle after the result.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
