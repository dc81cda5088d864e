source [file dirname [info script]]/../lib/extracted.tcl

# ALLOCATOR PATHS
if {$mode eq "func" && $corner eq "slow"} {
  set file [open $::env(FLOW_REPORT) a]
  puts $file [report_allocator_slack "extracted $mode $corner"]
  close $file
}
