set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/checks.tcl

read_kit
read_db $::env(FLOW_CHECK_DB)
read_constraints $::env(FLOW_SDC)

# The floorplan comes before stitching, so the scan inputs are still open.
check_constraints -before_scan -reset_ports $::env(FLOW_RESET_PORTS)
