set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# PHYSICAL NETLIST
# Every instance, fillers and taps included, with the supply connections,
# for LVS and power analysis. The stage's own netlist leaves both out.
read_db $::env(FLOW_DB)
write_verilog -include_pwr_gnd $::env(FLOW_OUTPUT)
puts "hand-off physical netlist written"
