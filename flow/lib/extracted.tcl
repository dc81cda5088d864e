set level [file tail $::env(FLOW_BUILD)]
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/$level/setup.tcl

# ONE CORNER, ONE MODE
# Only this corner's Liberty (and at the top, slice view) is loaded. The SPEF is read
# again after the constraints, since their loads are timed wrongly until it
# is.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# REPORTS
set report_dir [file dirname $::env(FLOW_REPORT)]
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance} > $::env(FLOW_REPORT).setup
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance} > $::env(FLOW_REPORT).hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORT).limits
set lines [list \
  [format "extracted %s %s setup: worst %.1f ps, total %.1f ps" $mode $corner [worst_slack -max] [total_negative_slack -max]] \
  [format "extracted %s %s hold: worst %.1f ps, total %.1f ps" $mode $corner [worst_slack -min] [total_negative_slack -min]]]
set file [open $::env(FLOW_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
