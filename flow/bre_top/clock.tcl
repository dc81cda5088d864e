set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl

read_db [stage_dir place]/place.odb
set_routing_layers -signal $top_signal_layers
read_sdc $::env(FLOW_SDC)

# SCAN_EN TREE
# scan_en is held by case analysis in both modes, so its nets carry no
# timing, and repair after the tree shrank the buffers that placement gave
# it (BUFx5 to BUFx2 at the route stage), which broke the slew limit on 60
# SE pins. The tree is kept as placement left it.
set block [ord::get_db_block]
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_buffers 0
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend enable_nets [[$inst findITerm Y] getNet]
      incr enable_buffers
    }
  }
}
puts "scan_en: $enable_buffers buffers kept as placed"

# CLOCK TREE
# The slices' clock pins carry the insertion delay of the slice's own tree in
# their timing views (max_clock_tree_path), which the tree builder counts, so
# each slice pin is clocked that much ahead of the spine's registers. The
# tree is balanced at the slow corner and must stay so at the fast one. The
# slice's tree is 0.65 times as slow at the fast corner as at the slow one,
# and so are SLVT buffers (0.60 for LVT): with LVT the spine's registers came
# 15 to 31 ps ahead of the slices' at the fast corner, which hold repair paid
# for on the paths into the slices.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_slew 50
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the register nearest the mean arrival.
read_sdc $::env(FLOW_SDC)
report_top_clock_tree
report_slack "after the tree"

# PORT BUFFERS
# Every switching port gets a buffer beside its pin. scan_en is held by case
# analysis in both modes and keeps the buffer tree that placement gave it.
buffer_ports -inputs -outputs

# The scan ports carry constants in func, where scan_en holds their gates,
# so buffer_ports passes them by and 34 of them met their gates directly.
# Each one that has no buffer yet gets one on the first row east of the
# west edge, in the channel beside u_slice0. The gates are dont_touch, which
# insert_buffer refuses to reconnect, so the buffers are wired in the
# database with the gate's mark lifted for the move.
set first_row_x [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
set scan_port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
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
  $buffer setLocation [expr {$first_row_x + [to_dbu 1.0]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
puts "scan ports: $scan_buffers buffered at the ports"
global_connect
detailed_placement

# TIMING REPAIR
# The spine's rows are about a third full, so setup repair may spend area:
# at the default price it stopped 63 ps short on the count and return paths
# that cross a slice. The delay cells are freed for hold alone; with them
# free, slew repair put one on the return wire from u_slice3 (179 ps).
# Hold is repaired at the slow and the fast corner with the slice's margin,
# after the last slew repair, which undid part of it (-17 ps on the lane
# registers' inputs).
set_opt_config -area_per_period 20
set hold_margin 5
repair_design
repair_timing -setup -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
repair_design
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_top_clock_tree
report_slack "after repair"
report_allocator_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "utilization %.1f %% (cells, taps and slices over the core)" [core_utilization]]
report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1

save_stage clock
