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
report_slack "eco before"

# CELLS BEFORE THE EDIT
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]]
}

# REPAIR
# Hold only. A setup repair here resized or added 4,018 cells and routed 7,509
# nets again, and setup on the new routes came out 34 ps worse (-88.6 to
# -122.9 ps at SS), so setup is left as the route stage's extraction gives
# it. A hold margin of 0 or more also pads every end that meets hold narrowly
# (at 5 ps, 3,100 cells to route in a full die), so the margin is just under
# 0 and only real misses are mended.
set hold_margin -0.1
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
# Shift paths, as in the clock stage
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Unchanged cells are locked while the legalizer runs, so only new and resized
# cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental {*}[congestion_flags] -congestion_report_file [stage_dir eco]/congestion.rpt

# ROUTING AND FILL
# The fill of the finish stage, one filler of each threshold and size.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set eco_dir [stage_dir eco]
detailed_route {*}[detailed_route_flags] -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
check_antennas -report_file $eco_dir/antennas.rpt
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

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
