set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl

# ROUTED DATABASE AND ITS PARASITICS
# The SPEF is read again after the constraints, whose loads are timed wrongly
# until it is.
set finish_dir [stage_dir finish]
read_db $finish_dir/bre_slice.odb
run_hook stage_settings
set_routing_layers -signal $slice_signal_layers -clock $slice_signal_layers
close_channel_waists [macros_of fakeram7_64x256] 30.0 13.0 19.0
set_routing_capacity
foreach corner {slow fast} {
  read_spef -corner $corner $finish_dir/bre_slice.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $finish_dir/bre_slice.spef
}
free_delay_cells
# Setup and design-rule repair take the delay cells as buffers once they are
# free: in run F three of them stood on the worst stage select path at 25 to
# 31 ps each, where the buffers on the same path took 18 to 27 ps. They are
# barred for this stage's design-rule repair and freed for hold.
proc bar_delay_cells {} {
  set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}
report_slack "eco before"

# CELLS BEFORE THE EDIT
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]]
}

# REPAIR
# Design rules and hold only. A setup repair here resized or added 4,018 cells and routed 7,509
# nets again, and setup on the new routes came out 34 ps worse (-88.6 to
# -122.9 ps at SS), so setup is left as the route stage's extraction gives
# it. A hold margin of 0 or more also pads every end that meets hold narrowly
# (at 5 ps, 3,100 cells to route in a full die), so the margin is just under
# 0 and only real misses are mended.
set hold_margin -0.1
global_route -start_incremental

# SCAN PORT BUFFERS
# The scan ports carry constants in func, where scan_en holds their gates at
# the pins, so port buffering passed them by and each met its gate directly.
# Each gets a buffer at its pin, wired in the database because the gates are
# dont_touch, which insert_buffer refuses to reconnect.
set scan_port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set core [$block getCoreArea]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index]} {
    continue
  }
  set net [$bterm getNet]
  if {[llength [lmap iterm [$net getITerms] {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]] > 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $scan_port_buffer scan_${kind}_${index}_buffer]
  set inner [odb::dbNet_create $block scan_${kind}_${index}_inner]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $gate setDoNotTouch $held
  }
  if {$kind eq "in"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [expr {[$core xMax] - [$scan_port_buffer getWidth]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
global_connect
puts "eco: $scan_buffers scan ports buffered"

# GRANT LOADS AT THE ROOT
# Each grant input reaches about 300 loads: all but two or three are the
# drain's lane data selects, which follow the queue entries over the whole
# band and have time to spare. The others, the room check, the queue's pop
# and the lane valid register, start the slice's longest path, through the
# pop into the next head's lookup, target and RAM enables. Repair built one
# tree per grant bit over all of them and left the room check as deep as the
# eighth level (run F: 24 to 167 ps from the pin). Those loads are moved onto
# the net of the grant's input buffer, beside the pin, through an inverter
# of their own where the tree inverted the grant on the way. A load counts as
# a lane data select when every end that it reaches is a lane data register.
proc lane_data_load {pin} {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
  set ends [get_fanout -from $outputs -endpoints_only -flat]
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    if {![string match {u_drain.gen_lane*data_q*} [get_full_name $end]]} {
      return 0
    }
  }
  return 1
}

# Loads behind buffers and inverters from a net, each with its inversions
proc tree_leaves {net inversions} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
      set inverts [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet] [expr {$inversions + $inverts}]]
        }
      }
    } else {
      lappend leaves [list $iterm $inversions]
    }
  }
  return $leaves
}

set root_inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set rewired_nets {}
set root_loads 0
foreach bterm [$block getBTerms] {
  if {![regexp {^grant\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  # The input buffer beside the pin, and its net
  set port_net [$bterm getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set root [$output getNet]
        }
      }
    }
  }
  if {$root eq ""} {
    error "grant\[$bit\] has no input buffer"
  }
  set inverted_root ""
  foreach leaf [tree_leaves $root 0] {
    lassign $leaf iterm inversions
    if {[$iterm getNet] eq $root || [lane_data_load [iterm_pin $iterm]]} {
      continue
    }
    set old_net [$iterm getNet]
    dict set rewired_nets [$old_net getName] 1
    $iterm disconnect
    if {$inversions % 2 == 0} {
      $iterm connect $root
      dict set rewired_nets [$root getName] 1
    } else {
      if {$inverted_root eq ""} {
        set inverter [odb::dbInst_create $block $root_inverter grant_root_inverter_$bit]
        set inverted_root [odb::dbNet_create $block grant_root_inverted_$bit]
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $inverted_root
        lassign [[$iterm getInst] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        dict set rewired_nets [$root getName] 1
      }
      $iterm connect $inverted_root
    }
    incr root_loads
    puts [format "eco: grant\[%s\] load %s/%s moved to the root from %d inversions deep" $bit \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $inversions]
  }
}
global_connect
puts "eco: $root_loads grant loads moved to their input buffer's net"

# STAGE POINTER CLOCK
# The four stage pointer registers launch the stage select into every queue
# entry, the slice's longest path once the grant loads have moved, and
# their own inputs have over 138 ps to spare (run F). They capture the grant
# through the pop and launch to no port, so the port register window
# (doc/plan.rst) lets them stand up to 25 ps before the mean. Each moves from
# its clock leaf net to the net ahead of the leaf's buffer, one buffer
# earlier, where that keeps it within 22 ps of the mean at both corners. The
# new connection is timed without wire until it is extracted. (A later
# clock, tried first, cost the stage paths what it gave the inputs: setup
# went from -74.3 to -93.9 ps.)
set stage_earliest -22.0
set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
foreach flop [get_cells {u_rx.stage_pointer*}] {
  set clock_pin [get_pins [get_full_name $flop]/CLK]
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $flop]]]
  set flop_clock [$inst findITerm CLK]
  set leaf [$flop_clock getNet]
  set leaf_driver [net_driver $leaf]
  set parent ""
  if {$leaf_driver ne "" && [regexp {^BUF} [[[$leaf_driver getInst] getMaster] getName]]} {
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
  }
  set stage_before {}
  foreach corner {slow fast} {
    dict set stage_before $corner [expr {[clock_arrival $clock_pin $corner] - [dict get $means $corner]}]
  }
  if {$parent eq ""} {
    puts [format "eco: stage pointer clock of %s kept: its leaf has no buffer ahead" [get_full_name $flop]]
    continue
  }
  $flop_clock disconnect
  $flop_clock connect $parent
  set stage_after {}
  foreach corner {slow fast} {
    dict set stage_after $corner [expr {[clock_arrival $clock_pin $corner] - [dict get $means $corner]}]
  }
  if {min([dict get $stage_after slow], [dict get $stage_after fast]) < $stage_earliest} {
    $flop_clock disconnect
    $flop_clock connect $leaf
    puts [format "eco: stage pointer clock of %s kept on its leaf: one buffer earlier is %.1f ps at SS, %.1f at FF" \
      [get_full_name $flop] [dict get $stage_after slow] [dict get $stage_after fast]]
    continue
  }
  dict set rewired_nets [$leaf getName] 1
  dict set rewired_nets [$parent getName] 1
  puts [format "eco: stage pointer clock of %s one buffer earlier: %.1f to %.1f ps against the mean at SS, %.1f to %.1f at FF" \
    [get_full_name $flop] [dict get $stage_before slow] [dict get $stage_after slow] \
    [dict get $stage_before fast] [dict get $stage_after fast]]
}
report_slack "eco after the grant loads and stage clocks"

# SLEW AND CAPACITANCE
# On extracted wires a few long nets and the scan_en tree's clock-gate pins
# exceed 0.32 ns of slew; sizes and buffers on those nets mend them. The
# sign-off extraction adds via resistance, which this stage's does not, so
# the repair keeps 5 % in hand. The functional constraints hold scan_en at
# 0, and the repair passes over nets that carry a constant, so it runs once
# more with scan_en free: the scan_en tree kept 31 pins over the limit.
bar_delay_cells
repair_design -slew_margin 5 -cap_margin 5
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
free_delay_cells

repair_timing -hold -hold_margin $hold_margin
# Shift paths, as in the clock stage
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# SLVT SHARE
# The clock and route stages' setup repairs take SLVT cells (run F: 27 % of
# the cells at placement, 37.7 % routed, against at most 32 % at each level).
# SLVT cells with setup slack in hand go back to LVT, the most slack first,
# in batches; a swapped cell whose slack then falls under the guard goes back
# to SLVT. The flavors share their footprint and pins, so a swap needs no
# new wires and is not counted as a resized cell below.
set slvt_aim 0.31
set slvt_guard 15.0
set slvt_batch 400
proc vt_twin {master vt} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt"]
}
proc logic_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    expr {[string match FILLER* $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock] ? [continue] : $inst}
  }
}
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {min($worst, [get_property [iterm_pin $iterm] slack_max])}]
    }
  }
  return $worst
}
set clock_cells {}
foreach entry [ungated_clock_nets clk] {
  foreach iterm [[lindex $entry 0] getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
set swapped {}
set cells [logic_cells]
set total [llength $cells]
for {set round 1} {$round <= 20} {incr round} {
  set slvt [lmap inst $cells {expr {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set excess [expr {[llength $slvt] - int(floor($slvt_aim * $total))}]
  if {$excess <= 0} {
    break
  }
  set candidates {}
  foreach inst $slvt {
    if {[$inst isDoNotTouch] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack > 3 * $slvt_guard && $slack < 1e8} {
      lappend candidates [list $inst $slack]
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  set batch [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {min($slvt_batch, $excess) - 1}]]
  foreach entry $batch {
    set inst [lindex $entry 0]
    $inst swapMaster [[ord::get_db] findMaster [vt_twin [[$inst getMaster] getName] L]]
    dict set swapped [$inst getName] $inst
  }
  set reverted 0
  foreach entry $batch {
    set inst [lindex $entry 0]
    if {[output_slack $inst] < $slvt_guard} {
      $inst swapMaster [[ord::get_db] findMaster [vt_twin [[$inst getMaster] getName] SL]]
      dict unset swapped [$inst getName]
      incr reverted
    }
  }
  puts [format "slvt round %d: %d swapped to LVT, %d back, %d SLVT cells of %d" $round [llength $batch] $reverted \
    [expr {[llength $slvt] - [llength $batch] + $reverted}] $total]
  if {$reverted == [llength $batch]} {
    break
  }
}
set slvt_count [llength [lmap inst $cells {expr {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] ? 1 : [continue]}}]]
puts [format "eco: %d SLVT cells swapped to LVT, SLVT share %.1f %% of %d cells" [dict size $swapped] \
  [expr {100.0 * $slvt_count / $total}] $total]
report_slack "eco after the SLVT swap"

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Unchanged cells are locked while the legalizer runs, so only new and resized
# cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [vt_twin [lindex [dict get $before $name] 0] R] ne [vt_twin [[$inst getMaster] getName] R]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $before $name] 3] ne "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires and is routed
# again.
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    error "the repair removed $name, whose nets this script does not route again"
  }
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getOrigin]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach name [dict keys $rewired_nets] {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
# On a routed database the global router counts the detailed wires of the
# band as overflow (GRT-1276), so it accepts overflow here, and the router's
# rule check of the result judges the stage instead.
global_route -end_incremental -allow_congestion -congestion_report_file [stage_dir eco]/congestion.rpt

# ROUTING AND FILL
# The fill of the finish stage, one filler of each threshold and size.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set eco_dir [stage_dir eco]
detailed_route {*}[detailed_route_flags] -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
run_hook after_detailed_route

# ROUTED TIMING
# Setup is closed on extracted wires, where a repair can see the routes it
# changes: sizes, threshold swaps and pin swaps, each round routed, extracted
# and undone if it costs violations. The delay cells stay out of it.
bar_delay_cells
run_hook routed_timing $eco_dir
free_delay_cells
check_antennas -report_file $eco_dir/antennas.rpt
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_route_clean $eco_dir/route_check.rpt M5

# REPORTS
report_wire_length
report_hold_cells "eco"
report_design_area
puts [format "utilization %.1f %% (cells, taps and RAMs over the core)" [core_utilization]]

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $eco_dir/bre_slice.odb
write_def $eco_dir/bre_slice.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $eco_dir/bre_slice.v
extract_parasitics {*}[extraction_flags] -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/bre_slice.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/bre_slice.spef
}
report_slack "eco after"
puts "saved $eco_dir/bre_slice.odb, .def, .v and .spef"
