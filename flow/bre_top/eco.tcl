set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source $flow_dir/lib/checks.tcl

# ROUTED DATABASE AND ITS PARASITICS
# The SPEF is read again after the constraints, whose loads are timed wrongly
# until it is.
set finish_dir [stage_dir finish]
read_db $finish_dir/bre_top.odb
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
foreach corner {slow fast} {
  read_spef -corner $corner $finish_dir/bre_top.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $finish_dir/bre_top.spef
}
report_slack "eco before"

# CELLS BEFORE THE EDIT
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]]
}

# SLICE CLOCK PINS
# Each slice's clock pin gets the delay cells listed below, in front of the
# pin, before the repair. The tree balances each slice pin against the
# view's clock insertion, which is that of the slice's latest register
# (333.2 ps at SS), while the slice's registers lie 13 ps earlier on
# average; so the slices' port registers came early against the flat mean
# and the spine's late, and 15 of the 40 interface corners of the flat
# timing fell outside the plan's port register window. The cells set the
# slices' clocks where that window wants them (runs/top-flat-window.rst,
# attempt 4): the outer slices cross the inner ones on faster wires and
# keep the two buffers each that the extracted wires asked for, and the
# inner slices get one BUFx4f. The allocator's paths out of the slices pay
# for the later clocks. On the top of commit ad09951 the paths from u_slice3
# into the builder credits and grants missed sign-off by 3.5 ps behind two
# buffers, so u_slice3 keeps one like the inner slices. The new nets have no
# parasitics until the extraction at the end, so the gaps printed are
# measured on the buffers alone.
set slice_clock_delays {
  u_slice0 {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
  u_slice1 {BUFx4f_ASAP7_75t_SL}
  u_slice2 {BUFx4f_ASAP7_75t_SL}
  u_slice3 {BUFx4f_ASAP7_75t_SL}
}
set clock_pin_inset 1.0
global_route -start_incremental
foreach slice [lsort [lmap inst [macros_of bre_slice] {$inst getName}]] {
  if {![dict exists $slice_clock_delays $slice]} {
    error "no clock pin delay cells are listed for $slice"
  }
  set box [[$block findInst $slice] getBBox]
  lassign [[[$block findInst $slice] findITerm clk] getAvgXY] found pin_x pin_y
  set outward [expr {2 * $pin_x > [$box xMin] + [$box xMax] ? 1 : -1}]
  set location [list [to_microns [expr {$pin_x + $outward * [to_dbu $clock_pin_inset]}]] [to_microns $pin_y]]
  set gaps {}
  foreach corner {slow fast} {
    lassign [slice_clock_gap $slice $corner] pin_arrival insertion spine_mean
    dict set gaps $corner [expr {$pin_arrival + $insertion - $spine_mean}]
    dict set spine_means $corner [expr {$spine_mean - $insertion}]
  }
  set added 0
  foreach cell [dict get $slice_clock_delays $slice] {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk] -location $location \
      -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
    incr added
    foreach corner {slow fast} {
      dict set gaps $corner [expr {[clock_arrival [get_pins $slice/clk] $corner] - [dict get $spine_means $corner]}]
    }
  }
  puts [format "eco: %s clock pin behind %d new buffers, gap %+.1f ps slow, %+.1f ps fast" \
    $slice $added [dict get $gaps slow] [dict get $gaps fast]]
}

# REPAIR
# Only sizes and new buffers: no pin swaps, copies, removed buffers or rebuilt
# logic, which would touch many routed nets. The delay cells serve hold alone.
# Slew and capacitance keep 10 % in hand, since the sign-off extraction adds
# via resistance, which this stage's does not: with 5 % two pins still
# missed 0.32 ns by 7 ps there. Setup keeps 35 ps for the same reason
# (REPAIR ON GLOBAL ROUTES in the route stage).
set hold_margin 5
set setup_margin 35
repair_design -slew_margin 10 -cap_margin 10
# The functional constraints hold scan_en at 0, and the repair passes over
# nets that carry a constant, so it runs once more with scan_en free: a
# BUFx2 of the scan_en tree drove a 249 um wire across u_slice1 to 0.327 ns.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# LONG WIRES OVER THE SLICES
# A wire across a slice can get no repeater, since no rows stand over the
# slices. Where slew repair left such a wire over the limit, the buffer that
# drives it takes the kit's strongest size of its threshold. A slice's own
# output is left to the slice. The fixed repeaters across the slices keep
# their size, but their wire is routed again on its own: the full route had
# sent one of them 370 um round the congestion over u_slice2, against
# 211 um alone.
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set strongest 0
set held_wires {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    continue
  }
  set driver [net_driver [$block findNet [get_full_name $net]]]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch]} {
    dict set held_wires [get_full_name $net] 1
    continue
  }
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] && ![string match BUFx24_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
    incr strongest
  }
}
puts "eco: $strongest buffers before long wires set to BUFx24, [dict size $held_wires] wires of held repeaters to route again"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_last_gasp
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $held_wires] {
  dict set touched $name 1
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
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set eco_dir [stage_dir eco]
detailed_route {*}[detailed_route_flags] -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $eco_dir/antennas.rpt
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_route_clean $eco_dir/route_check.rpt M7

# REPORTS
report_wire_length
report_design_area
puts [format "utilization %.1f %% (cells, taps and slices over the core)" [core_utilization]]

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $eco_dir/bre_top.odb
write_def $eco_dir/bre_top.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $eco_dir/bre_top.v
extract_parasitics {*}[extraction_flags] -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/bre_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/bre_top.spef
}
report_top_clock_tree
report_slack "eco after"
report_allocator_slack "eco after"
puts "saved $eco_dir/bre_top.odb, .def, .v and .spef"
