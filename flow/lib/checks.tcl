# CONSTRAINTS
# A constraint that matches nothing is only a warning to the timer, so the
# messages of read_sdc are kept and any such warning stops the flow.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set failed {}
  foreach line [split $messages \n] {
    if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
      lappend failed $line
    }
  }
  if {[llength $failed] > 0} {
    error "[llength $failed] constraints in $sdc match nothing:\n[join $failed \n]"
  }
}

# An asynchronous reset pin has no input delay. Its path to the first stage of
# its synchronizer is bounded by a set_max_delay without hold instead, which
# check_setup still lists as unconstrained. Such an endpoint is let pass only
# when the query shows exactly that: a register D pin whose only start point is
# the reset port, reached under a set_max_delay from it, and whose register
# feeds a second register on the same clock.
proc reset_sync_first_stages {ports} {
  set accepted {}
  foreach port_name $ports {
    set port [get_ports -quiet $port_name]
    if {[llength $port] == 0} {
      error "no reset port $port_name"
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set name [get_full_name $pin]
      if {[get_full_name [get_fanin -to $pin -startpoints_only]] ne $port_name} {
        continue
      }
      set bounded 0
      foreach path_end [find_timing_paths -from $port -to $pin -path_delay max] {
        if {[$path_end is_path_delay]} {
          set bounded 1
        }
      }
      if {!$bounded} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        continue
      }
      set clock [get_full_name [get_property [get_pins -of_objects $cell -filter is_register_clock] clocks]]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set second_stage 0
      foreach load [get_fanout -from $outputs -endpoints_only] {
        set load_cell [get_cells -of_objects $load]
        if {[get_property $load name] ne "D"} {
          continue
        }
        set load_clock [get_pins -of_objects $load_cell -filter is_register_clock]
        if {[llength $load_clock] == 1 && [get_full_name [get_property $load_clock clocks]] eq $clock} {
          set second_stage 1
        }
      }
      if {$second_stage} {
        lappend accepted $name
      }
    }
  }
  return $accepted
}

# Before stitching, the scan inputs of the flops are still open, and are let
# pass with -before_scan. -reset_ports names the asynchronous reset pins.
proc check_constraints {args} {
  set before_scan [expr {"-before_scan" in $args}]
  set reset_ports {}
  set option [lsearch -exact $args -reset_ports]
  if {$option >= 0} {
    set reset_ports [lindex $args [expr {$option + 1}]]
  }
  set first_stages [reset_sync_first_stages $reset_ports]
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set faults {}
  set passed {}
  set heading ""
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)$} $line -> verb heading]} {
      continue
    }
    set item [string trim $line]
    if {$item eq "" || $heading eq ""} {
      continue
    }
    if {$before_scan && [string match "unconstrained*" $heading] && [regexp {/(SI|SE)$} $item]} {
      continue
    }
    if {[string match "unconstrained*" $heading] && $item in $first_stages} {
      lappend passed $item
      continue
    }
    lappend faults "$heading: $item"
  }
  if {[llength $faults] > 0} {
    error "the constraints leave [llength $faults] gaps (check_setup), such as\n[join [lrange $faults 0 19] \n]"
  }
  puts "check_setup: no unconstrained endpoint, unclocked register or loop"
  foreach item $passed {
    puts "check_setup: $item is a reset synchronizer's first stage, bounded by set_max_delay"
  }
}

# MACROS
# Each macro is placed and fixed, inside the core, on the manufacturing grid,
# in an orientation its LEF allows, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} {
      lappend allowed MX
    }
    if {[$master getSymmetryY]} {
      lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
      lappend allowed R90 R270 MXR90 MYR90
    }
    if {[lsearch -exact $allowed $orient] < 0} {
      lappend faults "$name has orientation $orient, which its LEF does not allow"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# SUPPLIES
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "check_power_grid failed on $net"
    }
  }
  puts "supplies: every supply pin connected, grid whole"
}

# BUFFER TREES
proc report_buffer_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set largest 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts "$port: $sinks pins behind $buffers buffers, largest fanout $largest"
}
