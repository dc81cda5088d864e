source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl

read_db [stage_dir place]/place.odb
set_routing_layers -signal $slice_signal_layers
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING VIEW
# Only this corner's Liberty is loaded, so every arc of the view is this
# corner's. The top times against it until the slice has its routed views.
set corner $::env(FLOW_CORNER)
write_timing_model -library_name bre_slice_$corner [stage_dir views]/bre_slice_$corner.lib
puts "timing view bre_slice_$corner written"
