set block [ord::get_db_block]

# CHAINS AS STITCHED
# Each chain keeps the flops that the stitch after placement gave it, so the
# chains stay balanced and within their band. Only the order changes.
set chain_file [open [stage_dir place]/scan_chains.tsv r]
gets $chain_file
set chain_members {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan chain $chain: no flop $name"
  }
  dict lappend chain_members $chain $inst
}
close $chain_file

# LEAF ARRIVALS
# A hop needs hold delay only where the next flop is clocked later than the
# one that launches, by more than the clock-to-output. Every flop on one leaf
# net is clocked within a few ps, so each leaf is timed once, at the fast
# corner, where hold binds.
set leaf_arrival {}
set leaf_flops {}
dict for {chain flops} $chain_members {
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $leaf_arrival $leaf]} {
      dict set leaf_arrival $leaf [clock_arrival [get_pins [$flop getName]/CLK] fast]
    }
  }
}

# ORDER BY ARRIVAL, THEN BY PLACE
# Leaves are taken in bins of falling arrival, so a hop from one bin to the
# next always goes to an earlier clock. Inside a bin, and inside a leaf, the
# chain takes the nearest flop next. The bin is narrower than the fastest
# clock-to-output of a scan flop at the fast corner.
set arrival_bin 5.0
proc nearest_walk {flops x y} {
  set order {}
  set left [lmap flop $flops {
    lassign [$flop getLocation] fx fy
    list $flop $fx $fy
  }]
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return [list $order $x $y]
}

proc leaf_centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

proc gate_location {name} {
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} {
    error "no scan gate $name"
  }
  return [$gate getLocation]
}

set new_order {}
dict for {chain flops} $chain_members {
  set by_leaf {}
  foreach flop $flops {
    dict lappend by_leaf [[$flop findITerm CLK] getNet] $flop
  }
  set bins {}
  dict for {leaf members} $by_leaf {
    dict lappend bins [expr {int(floor([dict get $leaf_arrival $leaf] / $arrival_bin))}] $leaf
  }
  lassign [gate_location scan_in_${chain}_gate] x y
  set order {}
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    set leaves [dict get $bins $bin]
    while {[llength $leaves] > 0} {
      set best 0
      set best_distance inf
      set index 0
      foreach leaf $leaves {
        lassign [leaf_centre [dict get $by_leaf $leaf]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set leaf [lindex $leaves $best]
      set leaves [lreplace $leaves $best $best]
      lassign [nearest_walk [dict get $by_leaf $leaf] $x $y] walked x y
      lappend order {*}$walked
    }
  }

  # A chain never ends on a synchronizer's first stage.
  set end [expr {[llength $order] - 1}]
  if {[is_sync_first_stage [lindex $order $end]]} {
    for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
      if {![is_sync_first_stage [lindex $order $other]]} {
        set flop [lindex $order $end]
        lset order $end [lindex $order $other]
        lset order $other $flop
        break
      }
    }
  }
  dict set new_order $chain $order
}

# REWIRING
# The scan inputs are taken off their nets and joined in the new order. A
# buffer that the placement repair put on a hop and that now drives nothing
# is removed.
proc drop_dead_buffers {nets} {
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      continue
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_dead_buffers [list $input]
  }
}

# The gates at the chain ends are dont_touch against repair, which would take
# them for constants, and are freed while their pins move.
dict for {chain order} $new_order {
  unset_dont_touch [get_cells [list scan_in_${chain}_gate scan_out_${chain}_gate]]
}
dict for {chain order} $new_order {
  set freed {}
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend freed [$si getNet]
    $si disconnect
  }
  set gate [$block findInst scan_out_${chain}_gate]
  set out_pin [$gate findITerm A]
  lappend freed [$out_pin getNet]
  $out_pin disconnect

  set previous [[[$block findInst scan_in_${chain}_gate] findITerm Y] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  $out_pin connect $previous
  drop_dead_buffers [lsort -unique $freed]
  set_dont_touch [get_cells [list scan_in_${chain}_gate scan_out_${chain}_gate]]
}

# REPORT
# Hops that go to a later clock, before and after, at the fast corner.
proc later_hops {order} {
  global leaf_arrival arrival_bin
  set count 0
  set previous ""
  foreach flop $order {
    set arrival [dict get $leaf_arrival [[$flop findITerm CLK] getNet]]
    if {$previous ne "" && $arrival > $previous + $arrival_bin} {
      incr count
    }
    set previous $arrival
  }
  return $count
}

set lines {}
dict for {chain order} $new_order {
  puts [format "scan chain %d reordered by clock leaf: %d flops, %d hops to a clock later by over %.0f ps (was %d)" \
    $chain [llength $order] [later_hops $order] $arrival_bin [later_hops [dict get $chain_members $chain]]]
  set position 0
  foreach flop $order {
    lappend lines "$chain\t$position\t[$flop getName]"
    incr position
  }
}
set chain_file [open [stage_dir clock]/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
puts $chain_file [join $lines \n]
close $chain_file
