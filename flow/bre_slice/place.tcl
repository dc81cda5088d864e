source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/congestion.tcl

read_db [stage_dir floorplan]/floorplan.odb
run_hook stage_settings
set_routing_layers -signal $slice_signal_layers
read_constraints $::env(FLOW_SDC)

# ROUTING PLAN
# Global placement already reads global routes, so the channel waists are
# set before it. RAMs in columns face the logic directly and have neither
# channels nor band rows to plan for.
set channel_rams [expr {$::env(FLOW_SLICE_RAMS) eq "columns" ? {} : [macros_of fakeram7_64x256]}]
close_channel_waists $channel_rams 30.0 13.0 19.0
set_routing_capacity

# BAND ROWS IN FRONT OF THE RAMS
# Each channel's read data leaves its mouth upright and turns along the band
# within about 20 um of the RAM row, where the first-stage logic also stands.
# A density cap there keeps tracks free for those turns and moves the rest of
# the band's logic toward its middle and its empty west end. The caps are
# taken off after global placement, because the rows' taps and end caps lie
# under them and the placement check refuses fixed cells under a blockage.
set turn_depth 20.0
set turn_density 45
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set ram_rows {}
set turn_blockages {}
foreach ram $channel_rams {
  set box [$ram getBBox]
  dict lappend ram_rows [$box yMin] $box
}
dict for {y boxes} $ram_rows {
  set x1 [to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]]
  set x2 [to_microns [$die xMax]]
  if {$y > $middle} {
    set y2 [to_microns $y]
    set y1 [expr {$y2 - $turn_depth}]
  } else {
    set y1 [to_microns [[lindex $boxes 0] yMax]]
    set y2 [expr {$y1 + $turn_depth}]
  }
  lappend turn_blockages [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $turn_density]
}

# CHECKS BEFORE PLACEMENT
# Any of these stops the flow: an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or a supply pin left open.
check_constraints -before_scan
check_macros
check_supplies

# GLOBAL PLACEMENT
# Cells and taps fill about 44 % of the rows that are left between the RAMs,
# channels and gaps, and about 47 % once the tree and repairs are in. A
# target near that spreads the band evenly; at 0.60 the band east of the
# west channel was packed and its west end left empty.
set density 0.50
global_placement -timing_driven -density $density
foreach blockage $turn_blockages {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
source $flow_dir/scan/stitch.tcl
check_constraints

# REPAIR
estimate_parasitics -placement
# The functional constraints hold scan_en at 0, and its net still needs a
# buffer tree.
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
report_outline
report_design_area
puts [format "utilization %.1f %% (cells, taps and RAMs over the core)" [core_utilization]]
report_buffer_tree scan_en
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION AT THE CHANNEL MOUTHS
# Each channel has a mouth at both ends of its RAMs, one into the band and one
# into the gap at the edge. The gaps carry the edge-side nets along the rows
# on M2 and M4, and M5 over each RAM row is counted too.
global_route -allow_congestion -congestion_report_file [stage_dir place]/congestion.rpt

report_channel_mouths [stage_dir place]

save_stage place
write_verilog [stage_dir place]/place.v

# ABSTRACT
# The top places this LEF. The abstract comes without SYMMETRY; the top
# mirrors two of the four slices, so the view declares it.
set views [stage_dir views]
write_abstract_lef -bloat_occupied_layers $views/bre_slice.lef
set lef_file [open $views/bre_slice.lef]
set lef [read $lef_file]
close $lef_file
set lef_file [open $views/bre_slice.lef w]
puts -nonewline $lef_file [regsub {(\n\s*CLASS BLOCK ;\n)} $lef "\\1  SYMMETRY X Y ;\n"]
close $lef_file
