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
# Each spine chain is followed back from its scan_out through its scan_en
# gate, buffers and inverters to the flop that ends it, which must not be a
# synchronizer's first stage. The gate must be there.
foreach {chain port} $scan_chains {
  set net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
  set last ""
  set gated 0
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
    } elseif {[string match AND2* $master] && [[$driver findITerm B] getNet] eq [[[ord::get_db_block] findBTerm scan_en] getNet]} {
      set net [[$driver findITerm A] getNet]
      set gated 1
    } else {
      set last $driver
    }
  }
  if {[is_sync_first_stage $last]} {
    error "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
  if {!$gated} {
    error "scan_out\[$chain\] is not gated by scan_en"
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
