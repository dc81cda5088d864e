# SLICE INSERTION DELAY
# The slice's own tree to its registers, as its timing view of each corner
# gives it: the smallest-slew entry of max_clock_tree_path on its clk pin.
# min_clock_tree_path is the RAMs' clock, early by design, and is left out.
proc slice_insertion {corner} {
  set variable [expr {$corner eq "slow" ? "FLOW_SLOW_LIB_FILES" : "FLOW_FAST_LIB_FILES"}]
  set view [lsearch -inline -glob $::env($variable) *bre_slice_*.lib]
  if {$view eq ""} {
    error "no slice timing view among the $corner Liberty files"
  }
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;[^\}]*\{\s*values\("([-0-9.]+),} $text -> value]} {
    error "$view gives no max_clock_tree_path"
  }
  return $value
}

# SPINE REGISTERS AT THE SLICES
# Registers of the top that drive a slice input or capture a slice output,
# through logic alone. The scan pins are left out, being gated off in
# functional mode.
proc slice_port_registers {slice} {
  set registers {}
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_property $pin name]
    if {[regexp {^(clk|scan_|slice_id)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only]
    } else {
      set ends [get_fanout -from $pin -endpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set cell [get_cells -of_objects $end]
      if {[get_property $cell is_macro]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter is_register_clock] {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $registers]
}

# SLICE CLOCK AGAINST THE SPINE
# A slice's clock pin plus the view's insertion delay against the mean of the
# spine registers that talk to it, at one corner. A positive gap means the
# slice's registers are clocked after them. Returns {pin insertion spine
# spread registers gap}.
proc slice_clock_gap {slice corner} {
  if {![dict exists $::slice_registers $slice]} {
    dict set ::slice_registers $slice [slice_port_registers $slice]
  }
  set pin_arrival [clock_arrival [get_pins $slice/clk] $corner]
  set insertion [slice_insertion $corner]
  set spine [lmap pin [dict get $::slice_registers $slice] {clock_arrival $pin $corner}]
  set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
  set spread [expr {[tcl::mathfunc::max {*}$spine] - [tcl::mathfunc::min {*}$spine]}]
  return [list $pin_arrival $insertion $spine_mean $spread [llength $spine] \
    [expr {$pin_arrival + $insertion - $spine_mean}]]
}
set ::slice_registers {}

# CLOCK TREE REPORT
# The top's own registers at each corner, and each slice against the spine.
proc report_top_clock_tree {} {
  set sinks [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    set registers [dict get $sinks $corner]
    set arrivals [dict values $registers]
    set mean [::clock_arrival::mean $registers]
    set lowest [tcl::mathfunc::min {*}$arrivals]
    set highest [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock %s: %d register clock pins, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
      $corner [llength $arrivals] $mean $lowest $highest [expr {$highest - $lowest}]]
    foreach slice [lsort [lmap inst [macros_of bre_slice] {$inst getName}]] {
      lassign [slice_clock_gap $slice $corner] pin_arrival insertion spine_mean spread count gap
      puts [format "clock %s: %s clock pin %.1f ps + view %.1f ps = %.1f ps, %d spine registers at %.1f ps (spread %.1f), gap %+.1f ps" \
        $corner $slice $pin_arrival $insertion [expr {$pin_arrival + $insertion}] $count $spine_mean $spread $gap]
    }
  }
}
