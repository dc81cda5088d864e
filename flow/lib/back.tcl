# TIMING CORNERS
# Setup is repaired at the slow corner and hold at both, so a stage after
# placement loads the slow and the fast Liberty, each under its own corner.
# The corners are named before any library is read, and the stage's setup
# file is then sourced with FLOW_LIB_FILES empty.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(FLOW_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set ::env(FLOW_LIB_FILES) {}
}

# DELAY CELLS
# The HB delay cells fall under the kit's ban on fractional drive sizes
# (*xp*), but they are the cells for hold. With them free, hold repair after
# the tree took a fifth fewer cells than with buffers alone.
proc free_delay_cells {} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

# CLOCK ARRIVALS
# Midway between the early and late arrival of a rising clock edge at a pin,
# as the sign-off check takes it.
proc clock_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock nets between the port and the registers and gates, through buffers and
# inverters only, each with its number of inversions from the port.
proc ungated_clock_nets {port} {
  set first [[[ord::get_db_block] findBTerm $port] getNet]
  set found [list [list $first 0]]
  set queue [list [list $first 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
      }
      set inverts [regexp {^(INV|CKINV)} $master]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set entry [list [$output getNet] [expr {$inversions + $inverts}]]
          lappend found $entry
          lappend queue $entry
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Worst distance of the pins' mean arrival from the aim (the registers' mean
# less early), over both corners.
proc branch_error {pins means early} {
  set worst 0.0
  foreach corner {slow fast} {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    set aim [expr {[dict get $means $corner] - $early}]
    set worst [expr {max($worst, abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $aim))}]
  }
  return $worst
}

# REGISTERS AT THE PORTS
# Registers that a port reaches, or that reach a port, through logic alone.
# The RAMs are left out, as the sign-off check leaves macros out of the tree's
# sinks; the timer does not flag them as macros, so the master is asked.
proc port_register_clock_pins {} {
  set block_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend block_masters [$master getName]
      }
    }
  }
  set registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach pin $ends {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $block_masters} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter is_register_clock] {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $registers]
}

# CLOCK TREE REPORT
# Insertion delay, skew and the port registers' distance from the mean at each
# corner, and each RAM's clock against the registers' mean.
proc report_clock_tree {rams} {
  set ram_cells [lmap ram $rams {get_full_name [get_cells [$ram getName]]}]
  set register_pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] ni $ram_cells} {
      lappend register_pins $pin
    }
  }
  set port_pins [port_register_clock_pins]
  foreach corner {slow fast} {
    set registers {}
    foreach pin $register_pins {
      dict set registers $pin [clock_arrival $pin $corner]
    }
    set arrivals [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lowest [tcl::mathfunc::min {*}$arrivals]
    set highest [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock %s: %d register clock pins, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
      $corner [llength $arrivals] $mean $lowest $highest [expr {$highest - $lowest}]]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_pins {
      set off [expr {abs([clock_arrival $pin $corner] - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "clock %s: %d port registers within %.1f ps of the mean (farthest %s)" \
      $corner [llength $port_pins] $worst $worst_pin]
    foreach ram $rams {
      set pin [get_pins [$ram getName]/clk]
      puts [format "clock %s: RAM %s clock at %.1f ps, %.1f ps before the mean" \
        $corner [$ram getName] [clock_arrival $pin $corner] [expr {$mean - [clock_arrival $pin $corner]}]]
    }
  }
}

# SLACK REPORT
proc report_slack {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $check $corner \
        [worst_slack -scene $corner -$side] [total_negative_slack -scene $corner -$side]]
    }
  }
}


# WIRE LENGTH
# Routed signal wire, from the database's wires.
proc report_wire_length {} {
  set total 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr total [[$net getWire] getLength]
    incr nets
  }
  puts [format "wire length %.0f um on %d signal nets" [to_microns $total] $nets]
}

# FIRST PASS
# make's ALLOW_DIRTY_ROUTE=1 takes a new floorplan through global-route
# overflow, an unfinished detailed route and connection faults in extraction,
# so that every later stage and the sign-off report can be seen. Without it
# each of them stops the flow.
proc dirty_route {} {
  return [expr {[info exists ::env(FLOW_ALLOW_DIRTY)] && $::env(FLOW_ALLOW_DIRTY) eq "1"}]
}

proc congestion_flags {} {
  return [expr {[dirty_route] ? {-allow_congestion} : {}}]
}

proc extraction_flags {} {
  return [expr {[dirty_route] ? {-allow_connection_faults} : {}}]
}

# OVERFLOW BOUND
# A global route that is given a bound accepts overflow and stops the stage
# above the bound, counted in tracks over every track of the layers
# (routing_overflow).
proc check_overflow {label layers bound} {
  set overflow [expr {round([routing_overflow $layers])}]
  puts "$label: overflow $overflow tracks on [lindex $layers 0] to [lindex $layers end], bound $bound"
  if {$overflow > $bound && ![dirty_route]} {
    error "$label: global route overflow of $overflow tracks is above the bound of $bound"
  }
}

# ROUTE CHECK
# A routed database that goes on to sign-off must have no marker of the
# router's rule check. The check is the router's own, through a hook, and
# without one the stage stops.
proc check_route_clean {report top_layer} {
  if {[info commands hook_route_markers] eq ""} {
    if {[dirty_route]} {
      puts "route check: no rule check"
      return
    }
    error "no rule check for the routed database"
  }
  set count [run_hook route_markers $report $top_layer]
  puts "route check: $count markers"
  if {$count > 0 && ![dirty_route]} {
    error "the routed database has $count markers of the router's rule check ($report)"
  }
}

# The detailed router runs to its end in every pass: on a congested layout
# the rounds past the eighth cost a few minutes, and a near-clean one closes
# in them.
proc detailed_route_flags {} {
  return {}
}

# HOLD CELLS
# Hold buffers from the repair, split by what they feed: a scan hop (only SI
# pins behind them, through other hold cells) or a functional path.
proc report_hold_cells {stage} {
  set scan 0
  set functional 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm Y] getNet]]
    set scan_pins 0
    set other_pins 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match hold* [[$iterm getInst] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          incr scan_pins
        } else {
          incr other_pins
        }
      }
    }
    if {$scan_pins > 0 && $other_pins == 0} {
      incr scan
    } else {
      incr functional
    }
  }
  puts "$stage hold cells: [expr {$scan + $functional}], $scan on scan hops, $functional on functional paths"
}
