source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/congestion.tcl

read_db [stage_dir floorplan]/floorplan.odb
set_routing_layers -signal $top_signal_layers
read_constraints $::env(FLOW_SDC)

# CHECKS BEFORE PLACEMENT
check_constraints -before_scan
check_macros
check_supplies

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
check_constraints

# CHAIN ENDS
# Each spine chain is followed back from its scan_out through buffers and
# inverters to the flop that ends it, which must not be a synchronizer's
# first stage.
foreach {chain port} $scan_chains {
  set net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
  set last ""
  while {$last eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driving flop"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set last $driver
    }
  }
  if {[is_sync_first_stage $last]} {
    error "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
  puts "scan chain $chain ends on [$last getName]"
}

# REPAIR
# The functional constraints hold scan_en at 0, and its net still needs a
# buffer tree.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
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
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
