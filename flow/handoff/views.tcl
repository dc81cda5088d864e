set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# ROUTED DATABASE
# Only this corner's Liberty, and the slices' view of this corner, are
# loaded, so every arc of the view is this corner's. The SPEF is read again
# after the constraints.
set level $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $::env(FLOW_OUTPUT)
puts "hand-off timing view ${level}_$corner written"
