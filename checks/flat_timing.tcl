# FLAT TIMING
# Both levels' final netlists are linked into one design, the top's SPEF is
# read for its own nets and each slice's SPEF under its instance path, and
# the top's constraints are timed with propagated clocks for one corner and
# one mode.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bre_top

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_FOLDER)/bre_top.$mode.sdc
set_propagated_clock [all_clocks]

# SLICE EXCEPTIONS
# The slice's own constraints time its RAMs' write data over two cycles
# (constraints/bre_slice.func.sdc, with its reason there). The top's
# constraints see each slice as a block, so the flat design takes the same
# exception on every slice's RAMs.
if {$mode eq "func"} {
  set rams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
  set ram_write_data [get_pins -of_objects $rams -filter "name =~ wd_in*"]
  if {[llength $ram_write_data] == 0} {
    error "no RAM write data pins in the flat design"
  }
  set_multicycle_path -setup 2 -to $ram_write_data
  set_multicycle_path -hold 1 -to $ram_write_data
  puts "flat: write data of [llength $rams] RAMs timed over two cycles"
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -format end > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.txt
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 > $out/setup_path.txt
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 > $out/hold_path.txt
set report [open $out/slack.txt w]
puts $report [format "corner %s mode %s setup_ps %.1f hold_ps %.1f" $corner $mode $setup $hold]
close $report
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $corner $mode $setup $hold]

# CLOCK AT THE SLICE PORTS
# The tree is the same in both modes, so only func reports it.
if {$mode eq "func"} {
  source [file dirname [info script]]/flat_ports.tcl
}
