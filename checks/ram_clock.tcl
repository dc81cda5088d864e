# RAM CLOCK ARRIVAL
# The routed slice with the parasitics of one corner, timed with that
# corner's Liberty alone. Each RAM's clock pin is set against the mean
# arrival at the flip-flops of clk, both midway between early and late as
# the clock tree stage takes them.
set corner $::env(RAM_CLOCK_CORNER)
set out $::env(RAM_CLOCK_OUT)

# LIBRARIES AND DESIGN
foreach library $::env(RAM_CLOCK_LIBERTY) {
  read_liberty $library
}
if {[info exists ::env(RAM_CLOCK_DEF)]} {
  foreach lef $::env(RAM_CLOCK_LEF) {
    read_lef $lef
  }
  read_def $::env(RAM_CLOCK_DEF)
} else {
  read_verilog $::env(RAM_CLOCK_NETLIST)
  link_design bre_slice
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints, whose loads are timed wrongly
# until it is.
read_spef $::env(RAM_CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RAM_CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RAM_CLOCK_SPEF)

proc arrival {pin} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising edge of clk reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# RAMS
set rams [get_cells -hierarchical -filter "ref_name == $::env(RAM_CLOCK_MACRO)"]
if {[llength $rams] == 0} {
  error "no instance of $::env(RAM_CLOCK_MACRO)"
}
set ram_names [lmap ram $rams {get_full_name $ram}]

# REGISTERS' MEAN
# Every rising-edge flip-flop of clk. The RAMs and the clock gates are no
# sinks of the tree and are left out, as the sign-off mean leaves them.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_full_name $cell] in $ram_names || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend arrivals [arrival $pin]
}
if {[llength $arrivals] == 0} {
  error "no flip-flop of clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# REPORT
set report [open $out/arrivals.txt w]
puts $report [format "corner %s registers %d mean_ps %.1f" $corner [llength $arrivals] $mean]
foreach ram $rams {
  set clock_pin [get_pins -of_objects $ram -filter "lib_pin_name == clk"]
  set at [arrival $clock_pin]
  puts $report [format "ram %s arrival_ps %.1f offset_ps %.1f" [get_full_name $ram] $at [expr {$at - $mean}]]
}
close $report

# RAM PATHS
# The worst ends into the RAMs' inputs and out of their read data, and the
# worst path of each, for the record.
set ram_inputs [get_pins -of_objects $rams -filter "direction == input"]
report_checks -path_delay max -to $ram_inputs -group_path_count 40 -endpoint_path_count 1 -format end > $out/into_rams_setup.txt
report_checks -path_delay min -to $ram_inputs -group_path_count 40 -endpoint_path_count 1 -format end > $out/into_rams_hold.txt
report_checks -path_delay max -from $rams -group_path_count 40 -endpoint_path_count 1 -format end > $out/from_rams_setup.txt
report_checks -path_delay max -to $ram_inputs -fields {slew cap} -digits 1 > $out/into_rams_setup_path.txt
report_checks -path_delay min -to $ram_inputs -fields {slew cap} -digits 1 > $out/into_rams_hold_path.txt
report_checks -path_delay max -from $rams -fields {slew cap} -digits 1 > $out/from_rams_setup_path.txt
puts [format "RAM clock %s: %d RAMs against %d registers at %.1f ps" $corner [llength $rams] [llength $arrivals] $mean]
