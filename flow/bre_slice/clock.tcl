set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source [file dirname [info script]]/setup.tcl

read_db [stage_dir place]/place.odb
run_hook stage_settings
set_routing_layers -signal $slice_signal_layers
read_sdc $::env(FLOW_SDC)

# RAM CLOCK PINS OFF THE TREE
# The tree builder would put the RAMs on a tree of their own and clock them
# late against the registers. They are taken off the clock net here and hung
# on the register tree once it stands.
set rams [macros_of fakeram7_64x256]
foreach ram $rams {
  [$ram findITerm clk] disconnect
}

# CLOCK TREE
# LVT buffers keep the insertion short. The skew limit holds the port
# registers near the mean arrival, which the port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 50
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
estimate_parasitics -placement

# RAM CLOCK PINS ON THE TREE
# The clock pins of a facing pair lie together at the outer end of its pin
# channel, and the tree nets ahead of the clock gates lie in the middle of the
# band. Each pair gets a branch of its own: a tap beside the driver of a tree
# net, repeaters every 30 um, and a driver for each RAM in the edge gap's
# pocket at the channel's end, a few microns from the pins. Hanging the pins
# straight on the tree put long wires on its nets and moved their registers
# by up to 45 ps. The branch is tuned at both corners: the tap goes on the
# early tree net that brings the pair nearest the aim at the worse of the
# two. Only nets ahead of every clock gate and with an even number of
# inversions qualify.
# The aim is 35 ps early at both corners. The plan's window asks for 25 to
# 253 ps early at FF (RAM input hold without buffers) and 70 ps early to 9 ps
# late at SS (RAM input setup), and the routed arrivals spread by about 30 ps
# around the aim. With the aim at the mean, the routed slice of commit 95db8c6
# had its RAMs 8 to 39 ps early at SS and 13 ps early to 12 ps late at FF.
set ::clock_tree_built 1
set ram_early 35.0
set driver_inset 1.5           ;# into the edge gap's pocket from the RAM row's outer edge
set pair_reach 30.0
set repeater_spacing 30.0
set stage_delay 25.0           ;# a branch buffer at the slow corner, for the first choice of tap
set last_wire 15.0             ;# driver to RAM pin at the slow corner, for the first choice of tap
set branch_buffer BUFx12f_ASAP7_75t_L
set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]

set candidates {}
foreach entry [ungated_clock_nets clk] {
  lassign $entry net inversions
  set driver [net_driver $net]
  if {$inversions % 2 || $driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend candidates [list $net $x $y [clock_arrival [iterm_pin $driver] slow]]
}

set pairs {}
foreach ram $rams {
  lassign [[$ram findITerm clk] getAvgXY] found x y
  set joined 0
  dict for {key members} $pairs {
    lassign $key pair_x pair_y
    if {[to_microns [expr {abs($x - $pair_x) + abs($y - $pair_y)}]] <= $pair_reach} {
      dict lappend pairs $key $ram
      set joined 1
      break
    }
  }
  if {!$joined} {
    dict set pairs [list $x $y] [list $ram]
  }
}

set middle [expr {([[[ord::get_db_block] getDieArea] yMin] + [[[ord::get_db_block] getDieArea] yMax]) / 2}]
set index 0
dict for {key members} $pairs {
  set driver_x [expr {round([tcl::mathop::+ {*}[lmap ram $members {lindex [[$ram findITerm clk] getAvgXY] 1}]] / double([llength $members]))}]
  set box [[lindex $members 0] getBBox]
  if {[$box yMin] > $middle} {
    set driver_y [expr {[$box yMax] + [to_dbu $driver_inset]}]  ;# north row, north gap
  } else {
    set driver_y [expr {[$box yMin] - [to_dbu $driver_inset]}]  ;# south row, south gap
  }

  # First choice of tap by arrival and distance
  set target [expr {[dict get $means slow] - $ram_early}]
  set best_score 1e9
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    set stages [expr {ceil($distance / $repeater_spacing) + 1}]
    set score [expr {abs($arrival + $stages * $stage_delay + $last_wire - $target)}]
    if {$score < $best_score} {
      set best_score $score
      lassign $candidate tap_net tap_x tap_y
    }
  }

  # Driver, tap and repeaters
  set pins [lmap ram $members {get_pins [$ram getName]/clk}]
  foreach ram $members {
    [$ram findITerm clk] connect $tap_net
  }
  set branch {}
  foreach pin $pins {
    lappend branch [insert_buffer -buffer_cell $branch_buffer -load_pins [list $pin] \
      -location [list [to_microns $driver_x] [to_microns $driver_y]] -buffer_name ram_clock_driver_$index -net_name ram_clock_$index]
  }
  set distance [to_microns [expr {abs($tap_x - $driver_x) + abs($tap_y - $driver_y)}]]
  set repeaters [expr {int(ceil($distance / $repeater_spacing)) - 1}]
  set load [lmap driver $branch {get_pins [get_full_name $driver]/A}]
  for {set step $repeaters} {$step >= 0} {incr step -1} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set x [to_microns [expr {round($tap_x + $share * ($driver_x - $tap_x))}]]
    set y [to_microns [expr {round($tap_y + $share * ($driver_y - $tap_y))}]]
    set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $load -location [list $x $y] \
      -buffer_name ram_clock_repeater_${index}_$step -net_name ram_clock_branch_${index}_$step]
    lappend branch $buffer
    set load [get_pins [get_full_name $buffer]/A]
  }
  set tap_inst [[ord::get_db_block] findInst [get_full_name [lindex $branch end]]]
  set tap_input [$tap_inst findITerm A]

  # Tap tried on every net that is early enough
  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    if {$arrival > $target - $last_wire - $stage_delay} {
      continue
    }
    $tap_input disconnect
    $tap_input connect $net
    $tap_inst setLocation $x $y
    estimate_parasitics -placement
    set error [branch_error $pins $means $ram_early]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  lassign $best net x y
  $tap_input disconnect
  $tap_input connect $net
  $tap_inst setLocation $x $y
  set_dont_touch $branch
  puts [format "RAM clock branch %d: %s, %d buffers from %s, %.1f ps from the aim at worst" $index \
    [join [lmap ram $members {$ram getName}] " and "] [llength $branch] [$net getName] $best_error]
  incr index
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the register nearest the mean arrival.
read_sdc $::env(FLOW_SDC)
report_clock_tree $rams
report_slack "after the tree"
report_checks -path_delay min -scene fast -group_path_count 3 -endpoint_path_count 1
report_checks -path_delay max -scene slow -group_path_count 2 -endpoint_path_count 1

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree stood, so neighbouring
# flops in a chain often hang on leaves whose arrivals differ by more than a
# scan flop's clock-to-output, and hold repair then padded thousands of hops.
# Each chain now runs from its latest leaves to its earliest.
source $flow_dir/scan/restitch.tcl
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer beside its pin. A broadcast data bit
# reaches four receive FIFO entries with no logic between, and from an input
# delay of 0 each of them misses hold by 35 to 50 ps at the slow corner. The
# repair padded the four entries one by one, so each such port is given two
# delay cells of its own ahead of the fan-out instead, which serve all four.
# Their paths have over 400 ps of setup slack.
free_delay_cells
buffer_ports -inputs -outputs
set port_delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set index 0
foreach port [get_ports {bc0_data* bc1_data*}] {
  foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    $buffer swapMaster $port_delay_cell
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net [get_nets [[[$buffer findITerm Y] getNet] getName]] \
      -buffer_name port_delay_$index -net_name port_delay_$index
    incr index
  }
}
detailed_placement

# TIMING REPAIR
# Setup at the slow corner, hold at the slow and the fast corner. With any
# hold margin of 0 or more the repair also pads every end that meets hold
# narrowly, for coupling and variation: at 5 ps that took 3,700 cells, most of
# them on scan inputs fed straight from the flop before them in the chain. A
# margin just under 0 leaves that out, and the ECO stage mends what misses on
# extracted wires.
set hold_margin -1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# SHIFT HOLD
# The scan inputs reach their chains only with scan_en high, so the functional
# constraints never time them. Hold does not depend on the period, and the
# scan ports' delays are the same in both modes, so the functional constraints
# with scan_en at 1 give the shift paths their hold repair.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_tree $rams
report_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_cells "clock stage"
report_design_area
puts [format "utilization %.1f %% (cells, taps and RAMs over the core)" [core_utilization]]

save_stage clock
