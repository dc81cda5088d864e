set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

# LIBRARIES
# The slices come as the abstract and timing view of the placed slice.
read_kit
set platform $::env(PLATFORM_DIR)

# LAYERS AND WIRES
# The top routes on M2 to M7, crossing the slices on M6 and M7; M8 and M9
# carry the supply mesh. The kit gives M8 and M9 no resistance, which the
# grid checks need.
set top_signal_layers M2-M7
set signal_layers $top_signal_layers
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# CELLS KEPT OUT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC* SDF* DFFASRHQN*}

# ALLOCATOR PATHS
# The allocator's worst setup path, to the data pins of the registers in
# bre_xbar, so that its slack is seen where it is not among the top's worst.
proc report_allocator_slack {stage} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[regexp {^u_spine\.u_xbar\..*/D$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {$pins eq {}} {
    error "no allocator register found"
  }
  set path_end [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set line [format "%s allocator setup: worst %.1f ps, %s -> %s" $stage [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  puts $line
  return $line
}
