set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source $flow_dir/bre_slice/setup.tcl
source $flow_dir/lib/congestion.tcl

read_db $::env(FLOW_PICTURE_DB)
set_routing_layers -signal $slice_signal_layers -clock $slice_signal_layers
read_sdc $::env(FLOW_SDC)

# GLOBAL ROUTE
# The route stage's own waist line is run here, so that the map follows it.
# Overflow is drawn, not stopped at.
set route_script [open $flow_dir/bre_slice/route.tcl]
set waist_lines [regexp -all -inline -line {^\s*close_channel_waists .*$} [read $route_script]]
close $route_script
if {[llength $waist_lines] != 1} {
  error "expected one close_channel_waists line in the route stage, found [llength $waist_lines]"
}
eval [lindex $waist_lines 0]
set_routing_capacity
set out_dir $::env(FLOW_PICTURE_DIR)
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
report_channel_mouths $out_dir

# FLOORPLAN
set floorplan [open $out_dir/floorplan.tsv w]
puts $floorplan "kind\tname\tx1\ty1\tx2\ty2"
set die [[ord::get_db_block] getDieArea]
puts $floorplan [join [list die [[ord::get_db_block] getName] {*}[lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {to_microns $dbu}]] \t]
foreach ram [macros_of fakeram7_64x256] {
  set box [$ram getBBox]
  puts $floorplan [join [list ram [string map {\\ {}} [$ram getName]] {*}[lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {to_microns $dbu}]] \t]
}
close $floorplan

# USE BY GCELL
# Usage and capacity in tracks, as the router keeps them: capacity counts
# every track of the gcell, and usage includes the tracks that the capacity
# cuts, the waists and the RAMs hold back (the lowest usage of a layer is its
# cut).
set tech [ord::get_db_tech]
lassign [split $slice_signal_layers -] lowest highest
set layers {}
for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
  lappend layers [[$tech findRoutingLayer $level] getName]
}
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set table [open $out_dir/gcells.tsv w]
puts $table "x1\ty1\tx2\ty2\t[join [lmap layer $layers {string cat $layer _usage \t $layer _capacity}] \t]"
set tech_layers [lmap layer $layers {$tech findLayer $layer}]
for {set col 0} {$col < [llength $grid_x] - 1} {incr col} {
  set x1 [to_microns [lindex $grid_x $col]]
  set x2 [to_microns [lindex $grid_x [expr {$col + 1}]]]
  for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
    set line [list $x1 [to_microns [lindex $grid_y $row]] $x2 [to_microns [lindex $grid_y [expr {$row + 1}]]]]
    foreach layer $tech_layers {
      lappend line [$grid getUsage $layer $col $row] [$grid getCapacity $layer $col $row]
    }
    puts $table [join $line \t]
  }
}
close $table
puts "wrote $out_dir/gcells.tsv and floorplan.tsv, overflow [format %.0f [routing_overflow $layers]] tracks on $layers"
