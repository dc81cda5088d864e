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
