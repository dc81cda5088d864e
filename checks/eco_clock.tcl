# CLOCK ARRIVAL AT THE SLICE'S REGISTERS
# One routed database with the parasitics of one corner, timed with that
# corner's Liberty alone. Every arrival is midway between the early and the
# late arrival of the rising edge of clk, as the clock tree stage takes it.
set corner $::env(ECO_CLOCK_CORNER)
set out $::env(ECO_CLOCK_OUT)

# LIBRARIES AND DESIGN
foreach library $::env(ECO_CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(ECO_CLOCK_DB)

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints, whose loads are timed wrongly
# until it is.
read_spef $::env(ECO_CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_CLOCK_SPEF)
if {[info exists ::env(ECO_CLOCK_CASE)]} {
  source $::env(ECO_CLOCK_CASE)
}

proc arrival {pin} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising edge of clk reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# RAMS AND REGISTERS
# The RAMs are reported apart. Clock gates are no sinks of the tree and are
# left out, as the sign-off mean leaves them.
set rams [get_cells -hierarchical -filter "ref_name == $::env(ECO_CLOCK_MACRO)"]
set ram_names [lmap ram $rams {get_full_name $ram}]
set report [open $out/arrivals.txt w]
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_full_name $cell] in $ram_names || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  puts $report [format "register %s %.2f" [get_full_name $cell] [arrival $pin]]
  incr count
}
foreach ram $rams {
  set clock_pin [get_pins -of_objects $ram -filter "lib_pin_name == clk"]
  puts $report [format "ram %s %.2f" [get_full_name $ram] [arrival $clock_pin]]
}
close $report
puts "clock arrival $corner: $count registers and [llength $rams] RAMs"
