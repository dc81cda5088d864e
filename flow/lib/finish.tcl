set level [file tail $::env(FLOW_BUILD)]
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source $flow_dir/$level/setup.tcl
source $flow_dir/lib/checks.tcl

read_db [stage_dir route]/route.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Every row is filled so that every n-well reaches a tap, with each
# threshold's own fillers beside its cells.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# CHECKS
set finish_dir [stage_dir finish]
check_antennas -report_file $finish_dir/antennas.rpt

# REPORTS
report_wire_length
report_design_area
puts [format "utilization %.1f %% (cells, taps and blocks over the core)" [core_utilization]]

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches. At the top the SPEF holds the top's own nets, and the
# slices' come from their own extraction.
write_db $finish_dir/$level.odb
write_def $finish_dir/$level.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $finish_dir/$level.v
extract_parasitics {*}[extraction_flags] -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $finish_dir/$level.spef
puts "saved $finish_dir/$level.odb, .def, .v and .spef"
