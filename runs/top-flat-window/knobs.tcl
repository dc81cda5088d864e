set block [ord::get_db_block]
proc trial_gaps {label} {
  foreach s {u_slice0 u_slice1 u_slice2 u_slice3} {
    puts [format "trial %s: %s gap %+.1f slow %+.1f fast" $label $s [lindex [slice_clock_gap $s slow] end] [lindex [slice_clock_gap $s fast] end]]
  }
}
trial_gaps before
# inner slices' leaf buffers on an earlier net
if {[info exists ::env(INNER_TAP)] && $::env(INNER_TAP) ne ""} {
  set from [$block findNet $::env(INNER_TAP)]
  foreach leaf {clkbuf_leaf_2_clk clkbuf_leaf_3_clk} {
    set it [[$block findInst $leaf] findITerm A]
    set old [$it getNet]
    $it disconnect
    $it connect $from
    lappend ::trial_nets [$old getName] [$from getName]
  }
}
# outer slices behind delay buffers
set count 0
foreach cell [expr {[info exists ::env(OUTER_CELLS)] ? $::env(OUTER_CELLS) : {}}] {
  foreach slice {u_slice0 u_slice3} {
    lassign [[[$block findInst $slice] findITerm clk] getAvgXY] found pin_x pin_y
    set box [[$block findInst $slice] getBBox]
    set outward [expr {2 * $pin_x > [$box xMin] + [$box xMax] ? 1 : -1}]
    set location [list [to_microns [expr {$pin_x + $outward * [to_dbu 1.0]}]] [to_microns $pin_y]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk] -location $location \
      -buffer_name ${slice}_clock_delay$count -net_name ${slice}_clock_delay$count
  }
  incr count
}
# spine registers behind delay buffers, ahead of the spine's branch
foreach cell [expr {[info exists ::env(SPINE_CELLS)] ? $::env(SPINE_CELLS) : {}}] {
  set inst [$block findInst clkbuf_6_0_0_clk]
  lassign [$inst getOrigin] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins clkbuf_6_0_0_clk/A] -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name spine_clock_delay$count -net_name spine_clock_delay$count
  incr count
}
trial_gaps after
# repeaters at the middle of the outer slices' long clock wires
foreach spec [expr {[info exists ::env(REPEATERS)] ? $::env(REPEATERS) : {}}] {
  lassign [split $spec :] leaf cell
  set inst [$block findInst $leaf]
  set net [[$inst findITerm A] getNet]
  set driver [net_driver $net]
  lassign [[$driver getInst] getOrigin] x1 y1
  lassign [$inst getOrigin] x2 y2
  insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/A] -location [list [to_microns [expr {($x1 + $x2) / 2}]] [to_microns $y2]] \
    -buffer_name ${leaf}_repeater -net_name ${leaf}_repeater
}
trial_gaps repeaters
# inner slices driven from the outer slices' branch, through a buffer beside the outer leaf
foreach spec [expr {[info exists ::env(FAR)] ? $::env(FAR) : {}}] {
  lassign [split $spec :] slice near cell
  set near_inst [$block findInst $near]
  set source [[$near_inst findITerm A] getNet]
  lassign [$near_inst getOrigin] x y
  set pin [[$block findInst $slice] findITerm clk]
  set old [$pin getNet]
  $pin disconnect
  set net [odb::dbNet_create $block ${slice}_clock_far]
  $net setSigType CLOCK
  $pin connect $net
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${slice}_clock_far]
  $inst setLocation [expr {$x + [to_dbu 2.0]}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  lappend ::trial_nets [$old getName] [$source getName] [$net getName]
}
trial_gaps far
# inner slices' clock through a buffer at a given place, fed from a given net
if {[info exists ::env(ISOLATE)]} {
  lassign [split $::env(ISOLATE) :] source_name x y cell
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $cell] inner_clock_tap]
  $tap setLocation [to_dbu $x] [to_dbu $y]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block inner_clock_tap]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [$block findNet $source_name]
  [$tap findITerm Y] connect $tap_net
  lappend ::trial_nets $source_name inner_clock_tap
}
foreach spec [expr {[info exists ::env(AWAY)] ? $::env(AWAY) : {}}] {
  lassign [split $spec :] slice source_name x y cell
  set source [$block findNet $source_name]
  set pin [[$block findInst $slice] findITerm clk]
  set old [$pin getNet]
  $pin disconnect
  set net [odb::dbNet_create $block ${slice}_clock_away]
  $net setSigType CLOCK
  $pin connect $net
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${slice}_clock_away]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  lappend ::trial_nets [$old getName] [$source getName] [$net getName]
}
