set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source [file dirname [info script]]/setup.tcl

# ROUTED DATABASE
# Only this corner's Liberty is loaded, so every arc of the view is this
# corner's. The SPEF is read again after the constraints.
set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# TIMING VIEW
set views $::env(FLOW_VIEWS)
write_timing_model -library_name bre_slice_$corner $views/bre_slice_$corner.lib
puts "routed timing view bre_slice_$corner written"

# ABSTRACT
# Written once, in the slow corner's session. The top mirrors two of the four
# slices, so the view declares its symmetry, which the abstract leaves out.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bre_slice.lef
  set lef_file [open $views/bre_slice.lef]
  set lef [read $lef_file]
  close $lef_file
  set lef_file [open $views/bre_slice.lef w]
  puts -nonewline $lef_file [regsub {(\n\s*CLASS BLOCK ;\n)} $lef "\\1  SYMMETRY X Y ;\n"]
  close $lef_file
  puts "routed abstract written"
}
