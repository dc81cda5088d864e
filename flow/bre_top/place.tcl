source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/congestion.tcl

read_db [stage_dir floorplan]/floorplan.odb
set_routing_layers -signal $top_signal_layers
read_constraints $::env(FLOW_SDC)

# CHECKS BEFORE PLACEMENT
check_constraints -before_scan -reset_ports {rst_n presetn}
check_macros
check_supplies

# GRANT REGISTERS IN THE SPINE
# The allocator's grant registers (grant_out_q to the slices, grant_q kept
# for the allocator itself) share their inputs. Left free, the placer put
# both copies for the outer slices next to those slices' pins, so the path
# from a slice's pending count through the allocator crossed the strip twice
# and missed by 56 ps after the tree. They are held in a band across the
# spine at the height of the slices' count and grant pins, so that the count
# path crosses the strip once, and so does the grant wire to an outer slice.
# The placer closes a region to every other cell, so the band is kept
# narrow. Moving the registers after placement instead left the placer's
# buffers behind at the slices (-417 ps).
set block [ord::get_db_block]
set slices [macros_of bre_slice]
set slice_boxes [lsort -integer -index 0 [lmap slice $slices {
  list [[$slice getBBox] xMin] [[$slice getBBox] xMax]
}]]
set pin_ys {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {[regexp {^(grant|req_count)\[} [[$iterm getMTerm] getName]]} {
      lappend pin_ys [lindex [$iterm getAvgXY] 2]
    }
  }
}
set band_margin [to_dbu 3.0]
set grant_region [odb::dbRegion_create $block grant_registers]
odb::dbBox_create $grant_region [lindex $slice_boxes 1 1] [expr {[tcl::mathfunc::min {*}$pin_ys] - $band_margin}] \
  [lindex $slice_boxes 2 0] [expr {[tcl::mathfunc::max {*}$pin_ys] + $band_margin}]
set grant_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_spine\.u_xbar\.grant(_out)?_q\\?\[} [$inst getName]]} {
    $grant_region addInst $inst
    incr grant_registers
  }
}
puts "grant registers: $grant_registers held in the spine"

# REPEATERS ACROSS THE INNER SLICES
# Every net between an outer slice and the spine crosses the inner slice on
# M6, where no repeater can stand. It gets two, on the row of the outer
# slice's pin: one in the channel beside the pin and one at the spine's edge.
# The one that drives the crossing is a BUFx12f, the other a BUFx4f. Both are
# fixed, and repair leaves them and the crossing alone. Repair used to buffer
# these nets on the placement's average wire (32 ohm/um, against 12 on M6),
# with buffers over the slice that legalization then threw to the ends of the
# channel: the worst return lane from u_slice3 climbed to the top edge, ran
# along the margin and came back down the spine (-59 ps at SS).
set crossing_driver BUFx12f_ASAP7_75t_L
set crossing_receiver BUFx4f_ASAP7_75t_L
set slice_order [lmap entry [lsort -integer -index 0 [lmap slice $slices {
  list [[$slice getBBox] xMin] $slice
}]] {lindex $entry 1}]
lassign $slice_order west_outer west_inner east_inner east_outer

# Free row space, as intervals in DBU for each row
set row_free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_free [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $row_free $y]} {
    continue
  }
  set pieces {}
  foreach piece [dict get $row_free $y] {
    lassign $piece x1 x2 orient
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2} {
      lappend pieces $piece
      continue
    }
    if {[$box xMin] > $x1} {
      lappend pieces [list $x1 [$box xMin] $orient]
    }
    if {[$box xMax] < $x2} {
      lappend pieces [list [$box xMax] $x2 $orient]
    }
  }
  dict set row_free $y $pieces
}

# Nearest free place to x_edge, away from it by step, within reach, on the
# row nearest y or the rows next to it
proc take_place {x_edge step y width reach} {
  global row_free
  set rows [lsort -integer [dict keys $row_free]]
  set rows [lsort -command [list apply {{y a b} {
    expr {abs($a - $y) < abs($b - $y) ? -1 : (abs($a - $y) > abs($b - $y) ? 1 : 0)}
  }} $y] $rows]
  foreach row_y [lrange $rows 0 8] {
    set pieces [dict get $row_free $row_y]
    foreach piece $pieces {
      lassign $piece x1 x2 orient
      if {$x2 - $x1 < $width} {
        continue
      }
      set x [expr {$step > 0 ? $x1 : $x2 - $width}]
      if {abs($x - $x_edge) > $reach && abs($x + $width - $x_edge) > $reach} {
        continue
      }
      if {($step > 0 && $x1 < $x_edge) || ($step < 0 && $x2 > $x_edge)} {
        continue
      }
      set rest [lsearch -all -inline -not -exact $pieces $piece]
      if {$step > 0} {
        lappend rest [list [expr {$x1 + $width}] $x2 $orient]
      } else {
        lappend rest [list $x1 [expr {$x2 - $width}] $orient]
      }
      dict set row_free $row_y $rest
      return [list $x $row_y $orient]
    }
  }
  error "no room for a repeater near ([to_microns $x_edge], [to_microns $y])"
}

proc fix_repeater {inst_name place} {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# The grant and count wires have the least room for the crossing in their
# budgets, and at the least width it took 127 ps of the grant path to
# u_slice3 (-3.9 ps at SS). They are drawn at twice the width on M6.
create_ndr -name crossing_wide -width {M6 *2} -spacing {M6 *2}
set wide_crossings {^(grant|req_count|bc_credit)}

set reach [to_dbu 8.0]
set crossings 0
foreach {outer inner} [list $west_outer $west_inner $east_outer $east_inner] {
  set step [expr {[[$outer getBBox] xMin] < [[$inner getBBox] xMin] ? 1 : -1}]
  set channel_edge [expr {$step > 0 ? [[$outer getBBox] xMax] : [[$outer getBBox] xMin]}]
  set spine_edge [expr {$step > 0 ? [[$inner getBBox] xMax] : [[$inner getBBox] xMin]}]
  foreach iterm [$outer getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp {^(bc|ret|req_count|grant|rst_n)} $pin_name]} {
      continue
    }
    set pin "[$outer getName]/$pin_name"
    lassign [$iterm getAvgXY] found pin_x pin_y
    set tag [string map {[ _ ] {}} "[$outer getName]_$pin_name"]
    if {[$iterm isOutputSignal]} {
      set near [get_full_name [insert_buffer -buffer_cell $crossing_driver -net [get_nets -of_objects [get_pins $pin]] \
        -buffer_name ${tag}_drive -net_name ${tag}_pin]]
      set far [get_full_name [insert_buffer -buffer_cell $crossing_receiver -net [get_nets -of_objects [get_pins $near/Y]] \
        -buffer_name ${tag}_take -net_name ${tag}_cross]]
      set cross [[[[ord::get_db_block] findInst $near] findITerm Y] getNet]
    } else {
      set near [get_full_name [insert_buffer -buffer_cell $crossing_receiver -load_pins [get_pins $pin] \
        -buffer_name ${tag}_take -net_name ${tag}_pin]]
      set far [get_full_name [insert_buffer -buffer_cell $crossing_driver -load_pins [get_pins $near/A] \
        -buffer_name ${tag}_drive -net_name ${tag}_cross]]
      set cross [[[[ord::get_db_block] findInst $far] findITerm Y] getNet]
    }
    foreach inst_name [list $near $far] edge [list $channel_edge $spine_edge] {
      set inst [[ord::get_db_block] findInst $inst_name]
      set width [[$inst getMaster] getWidth]
      fix_repeater $inst_name [take_place $edge $step $pin_y $width $reach]
      set_dont_touch [get_cells $inst_name]
    }
    set_dont_touch [get_nets [$cross getName]]
    if {[regexp $wide_crossings $pin_name]} {
      assign_ndr -ndr crossing_wide -net [$cross getName]
    }
    incr crossings
  }
}
puts "repeaters: $crossings nets across the inner slices, each with a driver and a receiver"

# GLOBAL PLACEMENT
set density 0.60
global_placement -timing_driven -density $density

# SCAN CHAINS
# Chains 0 to 15 are the slices' own (slice s, chain c is chain 4s + c) and
# only pass through the top. The spine has four core chains and one APB chain.
set scan_chains {16 clk 17 clk 18 clk 19 clk 20 pclk}
set scan_through {}
foreach slice [macros_of bre_slice] {
  regexp {(\d+)\D*$} [$slice getName] -> index
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend scan_through [expr {4 * $index + $chain}] [$slice getName] $chain
  }
}
set scan_sync_first {*.stage1* */stage1*}
set scan_chain_limit 2500
source $flow_dir/scan/stitch.tcl
check_constraints -reset_ports {rst_n presetn}

# CHAIN ENDS
# Each chain is followed back from its scan_out through its scan_en gate,
# buffers and inverters to the flop or slice that ends it. The gates may sit
# behind the buffer tree of scan_en. A spine chain must
# not end on a synchronizer's first stage, and a slice's chain must also enter
# the slice through a scan_en gate. Both gates must be there.
set enable_nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
}
proc scan_gate_input {inst} {
  global enable_nets
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return ""
  }
  foreach {enable_pin other_pin} {B A A B} {
    if {[[$inst findITerm $enable_pin] getNet] in $enable_nets} {
      return [[$inst findITerm $other_pin] getNet]
    }
  }
  return ""
}
proc chain_source {net} {
  set gated 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[scan_gate_input $driver] ne ""} {
      set net [scan_gate_input $driver]
      set gated 1
    } else {
      return [list $driver $gated]
    }
  }
}

set through_pins {}
foreach {chain inst_name pin_index} $scan_through {
  dict set through_pins $chain $pin_index
}
foreach chain [lsort -integer [concat [dict keys $scan_chains] [dict keys $through_pins]]] {
  lassign [chain_source [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]] last gated
  if {$last eq ""} {
    error "scan_out\[$chain\] has no driving flop or slice"
  }
  if {!$gated} {
    error "scan_out\[$chain\] is not gated by scan_en"
  }
  if {[[$last getMaster] getName] eq "bre_slice"} {
    set pin_index [dict get $through_pins $chain]
    lassign [chain_source [[$last findITerm scan_in\[$pin_index\]] getNet]] first gated_in
    if {$first ne "" || !$gated_in} {
      error "[$last getName]/scan_in\[$pin_index\] is not fed from a scan_en gate"
    }
    puts "scan chain $chain passes through [$last getName], gated by scan_en at both ends"
    continue
  }
  if {[is_sync_first_stage $last]} {
    error "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
  puts "scan chain $chain ends on [$last getName], gated by scan_en"
}

# REPAIR
# The functional constraints hold scan_en at 0, and its net still needs a
# buffer tree. Setup repair keeps the buffers that the slew repair put in:
# removing them left slice outputs with 590 ps of slew against 320. Repair
# puts buffers over the slices too, where there are no rows, and legalization
# moved them up to 97 um into the channels and the spine, which undid part of
# the repair (setup from +6 to -59 ps, 72 slew violations). A second round
# repairs from legal places, and the slew repair has the last word.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design -case_ports
  repair_timing -setup -skip_buffer_removal
  detailed_placement
}
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
report_outline
report_design_area
puts [format "utilization %.1f %% (cells, taps and slices over the core)" [core_utilization]]
report_buffer_tree scan_en
report_worst_slack -max
report_tns
report_worst_slack -min
report_allocator_slack placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Ten worst setup paths, one an endpoint
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $path_ends]
foreach path_end [lrange $path_ends 0 9] {
  puts [format "worst path %8.1f ps  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# CONGESTION OVER THE INNER SLICES
# M6 over u_slice1 and u_slice2 carries the outer slices' buses and the
# west-edge nets.
global_route -allow_congestion -congestion_report_file [stage_dir place]/congestion.rpt

set regions {}
foreach slice [macros_of bre_slice] {
  set box [$slice getBBox]
  lappend regions [list "over [$slice getName]" [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}
set regions [lsort -index 0 $regions]
set worst [report_regions $regions {M6 M7} 0.70 [stage_dir place]/congestion_slices.tsv]
puts [format "worst use over a slice %.0f %%, overflow %.0f tracks on M2 to M7" \
  [expr {100 * $worst}] [routing_overflow {M2 M3 M4 M5 M6 M7}]]

save_stage place
write_verilog [stage_dir place]/place.v
