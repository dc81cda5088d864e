# CLOCK AT THE SLICE PORTS
# For each slice and interface, the registers on both sides that a slice pin
# reaches through logic, or is reached from, against the mean arrival at
# every flip-flop of clk (RAMs and clock gates left out), each midway between
# its early and late arrival.
proc arrival {pin} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising edge of clk reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_sink {cell} {
  set master [get_property $cell ref_name]
  return [expr {$master ne "fakeram7_64x256" && ![string match ICG* $master]}]
}

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[clock_sink [$pin instance]]} {
    dict set arrivals [get_full_name $pin] [arrival $pin]
  }
}
if {[dict size $arrivals] == 0} {
  error "no flip-flop of clk"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# Clock pins of the registers among the given pins' cells, each with its arrival.
proc register_arrivals {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![clock_sink $cell]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter is_register_clock] {
      set name [get_full_name $clock_pin]
      if {[dict exists $::arrivals $name]} {
        dict set found $name [dict get $::arrivals $name]
      }
    }
  }
  return $found
}

# Count, least, mean and greatest arrival, and the earliest and latest register.
proc spread {found} {
  set sorted [lsort -real -stride 2 -index 1 $found]
  set times [dict values $found]
  return [format "%d %.1f %.1f %.1f %s %s" [llength $times] [lindex $sorted 1] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end] [lindex $sorted 0] [lindex $sorted end-1]]
}

set interfaces {
  broadcast in {rst_n bc0_* bc1_* bc_older}
  grant in {grant*}
  credit out {bc_credit}
  count out {req_count*}
  return out {ret0_* ret1_*}
}
set report [open $out/ports.txt w]
puts $report [format "corner %s registers %d mean_ps %.1f" $corner [dict size $arrivals] $mean]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach {interface direction patterns} $interfaces {
    set spine {}
    set inside {}
    set pins [get_pins [lmap pattern $patterns {string cat $slice/ $pattern}]]
    foreach pin $pins {
      if {$direction eq "in"} {
        set spine [dict merge $spine [register_arrivals [get_fanin -to $pin -startpoints_only]]]
        set inside [dict merge $inside [register_arrivals [get_fanout -from $pin -endpoints_only]]]
      } else {
        set inside [dict merge $inside [register_arrivals [get_fanin -to $pin -startpoints_only]]]
        set spine [dict merge $spine [register_arrivals [get_fanout -from $pin -endpoints_only]]]
      }
    }
    if {[dict size $spine] == 0 || [dict size $inside] == 0} {
      error "$slice $interface: no register on one side of [llength $pins] pins"
    }
    puts $report "interface $slice $interface $direction pins [llength $pins] spine [spread $spine] slice [spread $inside]"
  }
}
close $report
puts [format "flat %s: port registers of 4 slices against the mean %.1f ps of %d flip-flops" \
  $corner $mean [dict size $arrivals]]
