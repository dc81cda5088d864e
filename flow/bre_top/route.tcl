set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source $flow_dir/lib/congestion.tcl

read_db [stage_dir clock]/clock.odb
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# USE OVER THE SLICES
# M6 over the inner slices carries the outer slices' buses and the west-edge
# nets, and must stay under 70 % of its tracks.
proc report_slices {file_name} {
  set regions {}
  foreach slice [macros_of bre_slice] {
    set box [$slice getBBox]
    lappend regions [list "over [$slice getName]" [to_microns [$box xMin]] [to_microns [$box yMin]] \
      [to_microns [$box xMax]] [to_microns [$box yMax]]]
  }
  set worst [report_regions [lsort -index 0 $regions] {M6 M7} 0.70 $file_name]
  puts [format "worst use over a slice %.0f %%, overflow %.0f tracks on M2 to M7" \
    [expr {100 * $worst}] [routing_overflow {M2 M3 M4 M5 M6 M7}]]
}

# MARGINS BESIDE THE SLICES
# The margin above and below each slice lies outside the slice's
# obstructions, and the router took it as a lane along the strip on M2, M4
# and M6: about 200 um behind a BUFx12 gave up to 423 ps of slew on extracted
# wires, against 320. A global-route adjustment there was not enough, since
# the margin shares its routing cells with the slice's edge, so every layer up
# to M6 is obstructed there and such nets cross over the slices. The
# obstructions stop 1 um short of the slice's sides, since the copy and
# descriptor pins at the spine's corners stand on the inner slices' edges.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin_layers {M2 M3 M4 M5 M6}
set margin_inset [to_dbu 1.0]
foreach slice [macros_of bre_slice] {
  set box [$slice getBBox]
  foreach {y1 y2} [list [$die yMin] [$box yMin] [$box yMax] [$die yMax]] {
    foreach layer $margin_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] + $margin_inset}] $y1 [expr {[$box xMax] - $margin_inset}] $y2
    }
  }
}

# GLOBAL ROUTE
# Overflow stops the flow here.
set route_dir [stage_dir route]
global_route {*}[congestion_flags] -congestion_report_file $route_dir/congestion.rpt
report_slices $route_dir/congestion_slices.tsv
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR ON GLOBAL ROUTES
# As after the tree, with the delay cells for hold alone, but the tree stays:
# the last round of setup repair also moves clock buffers, which here spread
# the spine's registers from 10 to 50 ps and cost 13 ps of setup. Moved and
# new cells are routed again incrementally.
# Setup is repaired with a margin, since sign-off's extraction read the
# allocator's paths out of the slices 11 to 27 ps slower than the routed ECO
# stage did on the tops of 5cb07cf, ad09951 and the load picks.
set hold_margin 5
set setup_margin 35
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
detailed_placement
global_route -end_incremental {*}[congestion_flags] -congestion_report_file $route_dir/congestion_repaired.rpt
check_placement -verbose
report_slices $route_dir/congestion_slices_repaired.tsv
estimate_parasitics -global_routing
report_top_clock_tree
report_slack "global route, repaired"
report_allocator_slack "global route, repaired"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing there;
# it stays for a LEF that has them.
if {[check_antennas -report_file $route_dir/antennas_global.rpt] > 0} {
  repair_antennas
  detailed_placement
  check_placement -verbose
}

# DETAILED ROUTE
detailed_route {*}[detailed_route_flags] -output_drc $route_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $route_dir/antennas.rpt

# REPORTS
report_wire_length
report_design_area
puts [format "utilization %.1f %% (cells, taps and slices over the core)" [core_utilization]]
save_stage route
