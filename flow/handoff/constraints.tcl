set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# ONE MODE
# The constraints are read on the routed database with the tree built and
# the slow corner's parasitics, as the sign-off reads them, so each port
# delay is written against the register clock pin nearest the mean clock
# arrival at that corner. Without the parasitics another pin is chosen, and
# hold at the slice's inputs moved by 2 ps. The written file needs none of
# the project's Tcl.
set mode $::env(FLOW_MODE)
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(FLOW_OUTPUT)
puts "hand-off constraints $mode written"
