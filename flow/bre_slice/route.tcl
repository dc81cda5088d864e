set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/congestion.tcl

read_db [stage_dir clock]/clock.odb
run_hook stage_settings
set_routing_layers -signal $slice_signal_layers -clock $slice_signal_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_delay_cells

# GLOBAL ROUTE
# The channel waists of placement are a setting of the router, not of the
# database, so they are closed again here with placement's sizes. The band
# keeps a residual overflow of a few tracks, which the detailed router
# closes, so the global route accepts overflow up to the bound derived in
# the plan (section Routing) and stops the flow above it.
close_channel_waists [macros_of fakeram7_64x256] 30.0 13.0 19.0
set_routing_capacity
set route_dir [stage_dir route]
set overflow_bound 9
global_route -allow_congestion -congestion_report_file $route_dir/congestion.rpt
report_channel_mouths $route_dir
check_overflow "global route" {M2 M3 M4 M5} $overflow_bound
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR ON GLOBAL ROUTES
# Global routes read setup 100 to 250 ps worse than the tree's estimate.
# Setup is repaired first and hold after it, only where it misses. A first
# hold pass with 5 ps in hand padded about 1,400 ends, mostly scan hops, with
# 3,000 delay cells, and the setup repair after it ended 114 ps worse than
# without it. Moved and new cells are routed again incrementally.
set hold_margin -1
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Shift paths, as in the clock stage
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $route_dir/congestion_repaired.rpt
check_placement -verbose
report_channel_mouths $route_dir
check_overflow "global route, repaired" {M2 M3 M4 M5} $overflow_bound
estimate_parasitics -global_routing
report_slack "global route, repaired"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing there;
# it stays for a LEF that has them.
if {[check_antennas -report_file $route_dir/antennas_global.rpt] > 0} {
  repair_antennas
  detailed_placement
  check_placement -verbose
}

# DETAILED ROUTE
detailed_route {*}[detailed_route_flags] -output_drc $route_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
run_hook after_detailed_route
check_antennas -report_file $route_dir/antennas.rpt

# REPORTS
report_wire_length
report_hold_cells "route"
report_design_area
puts [format "utilization %.1f %% (cells, taps and RAMs over the core)" [core_utilization]]
save_stage route
