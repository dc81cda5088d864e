set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

foreach lef $::env(FLOW_LEF_FILES) {
  read_lef $lef
}
read_db $::env(FLOW_CHECK_DB)
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  source $::env(FLOW_CHECK_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]

# Nets of a buffer tree that carry its root's value (behind an even number
# of inverters).
proc tree_nets {net} {
  set nets {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$inversions % 2 == 0} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match INV* [$master getName]]}]]
        }
      }
    }
  }
  return $nets
}

# Loads of a net behind any buffers and inverters, with the inversions on
# the way to each. An AND2 whose other input is on one of the gate nets (the
# scan_en tree) is passed too, and counted as a gate.
proc loads_behind_buffers {net {gate_nets {}}} {
  set loads {}
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions gates
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads [list $bterm $inversions $gates]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$inst findITerm Y]
      set gated 0
      if {[string match AND2* [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && $other ne $iterm && [$other getNet] in $gate_nets} {
            set gated 1
          }
        }
      }
      if {[regexp {^(BUF|HB|INV)} [$master getName]] || $gated} {
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match INV* [$master getName]]}] \
            [expr {$gates + $gated}]]
        }
      } else {
        lappend loads [list $iterm $inversions $gates]
      }
    }
  }
  return $loads
}

set faults 0
proc judge {ok text} {
  global faults
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr faults
  }
}

# OUTLINE AND UTILIZATION
# 53 % is the target at the floorplan; placement adds repair buffers.
set utilization [core_utilization]
if {$::env(FLOW_CHECK_STAGE) eq "floorplan"} {
  judge [expr {abs($utilization - 53.0) <= 1.0}] [format "utilization %.1f %% at the floorplan, 53 +- 1 %%" $utilization]
} else {
  judge [expr {$utilization >= 52.0 && $utilization <= 60.0}] [format "utilization %.1f %% after placement, 52 to 60 %%" $utilization]
}
report_outline

# RAM ROWS AND ORIENTATIONS
# Even RAMs stand in the north row (MY, R0 from the west), odd RAMs in the
# south row (R180, MX); at N = 5 the last pair stands in the band (MY, R0).
# A pair faces a channel of 21 to 25 um.
set rams [macros_of fakeram7_64x256]
set even {}
set odd {}
foreach ram $rams {
  regexp {(\d+)\D*$} [string map {u_macro {}} [$ram getName]] -> neighbor
  lappend [expr {[string match *even* [$ram getName]] ? "even" : "odd"}] [list $neighbor $ram]
}
set neighbors [llength $even]
judge [expr {$neighbors == [llength $odd] && $neighbors >= 3 && $neighbors <= 5}] "$neighbors even and [llength $odd] odd RAMs"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach side {even odd} orients {{MY R0} {R180 MX}} {
  set row {}
  foreach entry [lsort -integer -index 0 [set $side]] {
    lassign $entry neighbor ram
    if {$neighbor < 4} {
      lappend row $ram
    }
  }
  set row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $row]
  set index 0
  foreach ram $row {
    set expected [lindex $orients [expr {$index % 2}]]
    set box [$ram getBBox]
    set in_half [expr {$side eq "even" ? [$box yMin] > $middle : [$box yMax] < $middle}]
    judge [expr {[$ram getOrient] eq $expected && $in_half}] \
      "[$ram getName] [$ram getOrient] in the [expr {$side eq {even} ? {north} : {south}}] row, expected $expected"
    if {$index % 2 == 1} {
      set partner [lindex $row [expr {$index - 1}]]
      set channel [to_microns [expr {[$box xMin] - [[$partner getBBox] xMax]}]]
      judge [expr {$channel >= 21.0 && $channel <= 25.0}] [format "channel of %.2f um beside [$ram getName]" $channel]
    }
    incr index
  }
}

# KEEP-OUTS
# Each RAM row has hard blockages between it and its edge, at least 4 um
# deep, that cover the row's length except one pocket of at most 6.2 um at the
# outer end of each pin channel, where the RAM clock drivers stand. No cell
# stands under the blockages.
set pocket_limit [to_dbu 6.2]
set channel_spans [lmap channel [pin_channels $rams 30.0] {
  list [to_dbu [lindex $channel 1]] [to_dbu [lindex $channel 3]]
}]
foreach side {north south} {
  set row_box {}
  foreach ram $rams {
    set box [$ram getBBox]
    if {($side eq "north") == ([$box yMin] > $middle)} {
      lappend row_box $box
    }
  }
  set row_x1 [tcl::mathfunc::min {*}[lmap ram_box $row_box {$ram_box xMin}]]
  set row_x2 [tcl::mathfunc::max {*}[lmap ram_box $row_box {$ram_box xMax}]]
  set spans {}
  set gaps {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    if {$side eq "north"} {
      set edge_ok [expr {[$box yMax] >= [$die yMax] && [$box yMin] <= [tcl::mathfunc::min {*}[lmap ram_box $row_box {$ram_box yMax}]] + 10}]
    } else {
      set edge_ok [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [tcl::mathfunc::max {*}[lmap ram_box $row_box {$ram_box yMin}]] - 10}]
    }
    if {$edge_ok && [$box yMax] - [$box yMin] >= [to_dbu 4.0]} {
      lappend spans [list [$box xMin] [$box xMax]]
      lappend gaps $box
    }
  }

  # Uncovered stretches of the row, each of which must be a pocket
  set covered_to $row_x1
  set holes {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {$x1 > $covered_to} {
      lappend holes [list $covered_to $x1]
    }
    set covered_to [expr {max($covered_to, $x2)}]
  }
  if {$covered_to < $row_x2} {
    lappend holes [list $covered_to $row_x2]
  }
  set stray 0
  foreach hole $holes {
    lassign $hole x1 x2
    set centre [expr {($x1 + $x2) / 2}]
    set at_channel 0
    foreach channel $channel_spans {
      if {$centre > [lindex $channel 0] && $centre < [lindex $channel 1]} {
        set at_channel 1
      }
    }
    if {$x2 - $x1 > $pocket_limit || !$at_channel} {
      incr stray
    }
  }
  judge [expr {[llength $spans] > 0 && $stray == 0}] \
    "keep-out between the $side RAM row and the $side edge ([llength $holes] pockets, $stray not at a channel end or too wide)"

  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach gap $gaps {
      if {[$box xMin] < [$gap xMax] && [$box xMax] > [$gap xMin] &&
          [$box yMin] < [$gap yMax] && [$box yMax] > [$gap yMin]} {
        incr inside
        break
      }
    }
  }
  judge [expr {$inside == 0}] "$inside cells in the $side keep-out"
}

# PINS
# Signal pins on the east edge, on M2 to M4, at least two tracks apart; the
# even slot's pins north of the lanes, the odd slot's south of them. Supply
# pins are the M5 straps (the rails' ends count as pins too) and none lies
# above M5.
set on_edge 1
set on_layer 1
set supply_straps 0
set lowest_even [$die yMax]
set highest_odd [$die yMin]
set middle_low [$die yMax]
set middle_high [$die yMin]
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer eq "M5"} {
          incr supply_straps
        } elseif {$layer ni {M1 M2}} {
          set on_layer 0
        }
        continue
      }
      if {[$box xMax] != [$die xMax]} {
        set on_edge 0
      }
      if {$layer ni {M2 M3 M4}} {
        set on_layer 0
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend positions [list $layer $y]
      if {[string match bc0_* $name]} {
        set lowest_even [expr {min($lowest_even, $y)}]
      } elseif {[string match bc1_* $name]} {
        set highest_odd [expr {max($highest_odd, $y)}]
      } else {
        set middle_low [expr {min($middle_low, $y)}]
        set middle_high [expr {max($middle_high, $y)}]
      }
    }
  }
}
judge $on_edge "every signal pin on the east edge"
judge [expr {$on_layer && $supply_straps > 0}] "signal pins on M2 to M4, supply pins on M5 ($supply_straps straps)"
judge [expr {$lowest_even > $middle_high && $middle_low > $highest_odd}] "bc0 pins north, lanes in between, bc1 pins south"
set crowded 0
foreach layer {M2 M3 M4} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set ys [lsort -integer [lmap entry $positions {expr {[lindex $entry 0] eq $layer ? [lindex $entry 1] : [continue]}}]]
  for {set i 1} {$i < [llength $ys]} {incr i} {
    if {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] < 2 * $pitch} {
      incr crowded
    }
  }
}
judge [expr {$crowded == 0}] "$crowded pins closer than two tracks"

# ROUTING LAYERS
judge [expr {[$block getMaxRoutingLayer] == 5}] "signal routing up to M5 (routing level [$block getMaxRoutingLayer])"

# SCAN CHAINS
# Four chains from scan_in[c] to scan_out[c], each of one clock domain and
# under 2,500 flops, together holding every scan flop once, none ending on a
# synchronizer's first stage, and every scan enable on scan_en. Each chain's
# start and end pass an AND2 with scan_en, so that the ports are constant in
# functional mode.
if {$::env(FLOW_CHECK_STAGE) ne "floorplan"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
  set sync_first {*.stage1* */stage1*}
  set chained 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set domains {}
    set last ""
    set reached 0
    set start_gated 0
    set end_gated 0
    while {$length <= 3000} {
      set next ""
      foreach load [loads_behind_buffers $net $enable_nets] {
        lassign $load pin inversions gates
        if {[string match *BTerm* $pin]} {
          if {[$pin getName] eq "scan_out\[$chain\]"} {
            set reached 1
            set end_gated [expr {$gates == 1}]
          }
        } elseif {[[$pin getMTerm] getName] eq "SI" && [is_scan_flop [[[$pin getInst] getMaster] getName]]} {
          set next [$pin getInst]
          if {$length == 0} {
            set start_gated [expr {$gates == 1}]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      incr length
      dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    incr chained $length
    set ends_on_sync 0
    foreach pattern $sync_first {
      if {$last ne "" && [string match $pattern [$last getName]]} {
        set ends_on_sync 1
      }
    }
    judge [expr {$reached && $length > 0 && $length < 2500 && [dict size $domains] == 1 && !$ends_on_sync &&
        $start_gated && $end_gated}] \
      "chain $chain: $length flops (fewer than 2500 allowed), clock [dict keys $domains], [expr {$reached ? {reaches} : {does not reach}}] scan_out\[$chain\][expr {$ends_on_sync ? {, ends on a synchronizer} : {}}], [expr {$start_gated ? {start gated} : {start not gated}}], [expr {$end_gated ? {end gated} : {end not gated}}] by scan_en"
  }
  judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the four chains"

  set enable_pins 0
  foreach load [loads_behind_buffers [[$block findBTerm scan_en] getNet]] {
    lassign $load pin inversions
    if {![string match *BTerm* $pin] && [[$pin getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
      incr enable_pins
    }
  }
  judge [expr {$enable_pins >= $scan_flops}] "$enable_pins scan enables on scan_en for $scan_flops scan flops"
}

if {$faults > 0} {
  error "floorplan and scan check: $faults failed"
}
puts "floorplan and scan check: all passed"
