set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# ONE CORNER
# The kit's rules hold a single model, so every corner extracts model 0.
set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_DB)
define_process_corner -ext_model_index 0 $corner
extract_parasitics {*}[extraction_flags] -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)
puts "hand-off parasitics $corner written"
