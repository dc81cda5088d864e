set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# ABSTRACT
# Every layer that the level uses is blocked over the whole die, M8 and M9
# included, since the supply mesh covers it.
read_db $::env(FLOW_DB)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
puts "hand-off abstract written"
