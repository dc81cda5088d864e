set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, LVT, RVT and SLVT mixed; the list starts with an RVT file, which sets the units (ps, fF).
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# CELL CHOICE
# Flops are limited to those with a scan twin (DFFHQN and DFFLQN), since scan replaces them after the floorplan.
# Scan flops and clock gates are never inferred: the RTL instantiates its own ICGx1 gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# REGISTERS
# Every register of the RTL stays, under its own name and polarity, so that the sign-off check against
# the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Port budgets count from the mean clock arrival at the registers. Without a latency synthesis would count
# them from the clock source and move every port path by the depth of its estimated tree.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_checks -path_count 100 -format end > $out/endpoints.txt
report_cell_usage -flat > $out/cell_usage.txt

# CELL COUNTS
set cells 0
set logic 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        incr macros
        continue
    }
    incr cells
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr logic
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set report [open $out/cells.txt w]
puts $report "level $top"
puts $report "cells $cells"
puts $report "cells_without_buffers $logic"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $report "macros $macros"
close $report

# SLVT LIMIT
set limit $::env(SYNTH_SLVT_LIMIT)
if {$slvt > $limit * $cells} {
    error [format "SLVT cells are %.1f%% of %d, over the limit of %.0f%%" [expr {100.0 * $slvt / $cells}] $cells [expr {100 * $limit}]]
}
