# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN
# Functional mode holds the scan enable low, so the scan muxes and clock gate test pins stay off.
set_case_analysis 0 [get_ports scan_en]

# RAM WRITE DATA
# A mask write waits a cycle at the receive FIFO's head before its RAM write
# (bre_slice_rx), so the head select reaches wd_in over two cycles. The data
# only counts at a write. tb/bre_write_wait_check.sv checks in every bench run
# that no RAM write follows a pop or a write into the head entry at the edge
# before.
set ram_write_data [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "name =~ wd_in*"]
set_multicycle_path -setup 2 -to $ram_write_data
set_multicycle_path -hold 1 -to $ram_write_data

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

# BROADCAST FROM THE SPINE
set broadcast [get_ports {rst_n slice_id* bc0_* bc1_* bc_older}]
set_input_delay {*}$core -max 300 $broadcast
set_input_delay {*}$core -min 0 $broadcast
set_output_delay {*}$core -max 350 [get_ports bc_credit]
set_output_delay {*}$core -min 0 [get_ports bc_credit]

# REQUEST, GRANT AND RETURN LANES
# The counts leave from registers at the pin edge, and the spine's allocator
# needs most of the cycle after them, so they get the tightest output budget.
set_output_delay {*}$core -max 600 [get_ports req_count*]
set_output_delay {*}$core -min 0 [get_ports req_count*]
set_output_delay {*}$core -max 350 [get_ports {ret0_* ret1_*}]
set_output_delay {*}$core -min 0 [get_ports {ret0_* ret1_*}]
set_input_delay {*}$core -max 300 [get_ports grant*]
set_input_delay {*}$core -min 0 [get_ports grant*]

# SCAN PORTS
set_input_delay {*}$core -max 444 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 444 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
