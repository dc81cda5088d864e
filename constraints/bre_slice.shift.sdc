# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN
# Shift mode holds the scan enable high, so every register loads from its chain and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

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

# EVERY PORT
set inputs [get_ports {rst_n slice_id* bc0_* bc1_* bc_older grant* scan_en scan_in*}]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
