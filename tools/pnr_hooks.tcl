# AFTER THE DETAILED ROUTE
# finish_route mends markers that the router left, in windows of a few
# pitches, and reports the count left.
proc hook_after_detailed_route {} {
  puts "route markers left after finish_route: [finish_route]"
}

# ROUTED TIMING
# repair_routed_timing repairs on extracted wires, routes and extracts each
# round again and takes back a round that costs violations or a met check.
# It aims 5 ps past setup and leaves hold to the stage's own repair.
proc hook_routed_timing {dir} {
  repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin 5 -hold_margin -0.1 \
    -extract_args [list {*}[extraction_flags] -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M5}
  puts "route markers left after the routed timing repair: [finish_route]"
}

# Nets named in the markers of the router's rule check of the routed design,
# which routes nothing; the report goes to the file given.
proc hook_marker_nets {report} {
  detailed_route -check_only -output_drc $report -bottom_routing_layer M2 -top_routing_layer M5 -verbose 0
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  return [dict keys $nets]
}

# Markers of the router's rule check of the routed design that name a net,
# counted, with the top routing layer given; the report goes to the file
# given. Markers between two macros' obstructions alone come from the abstract
# views of the back-to-back RAMs, and the sign-off's DRC reads their layout.
proc hook_route_markers {report top_layer} {
  detailed_route -check_only -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {[string match *net:* $marker]} {
      incr count
    }
  }
  return $count
}
