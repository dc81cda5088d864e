set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/back.tcl
read_corners
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl

set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# ROUTED DATABASE AND ITS PARASITICS
# As in the timing ECO: the SPEF is read again after the constraints.
read_db $::env(FLOW_DB)
set_routing_layers -signal $slice_signal_layers -clock $slice_signal_layers
close_channel_waists [macros_of fakeram7_64x256] 30.0 13.0 19.0
set_routing_capacity
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
free_delay_cells
report_slack "disable before"

# Setup slack at each register output on the routed wires, for the scan
# splice below, which runs on estimates that place no trust in long nets.
set routed_output_slack {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set routed_output_slack [$inst getName] [get_property [iterm_pin $iterm] slack_max]
    }
  }
}

# CELLS AND WIRES BEFORE THE EDIT
set block [ord::get_db_block]
set db [ord::get_db]

# FREE SITES AND THE WIRES OVER THEM
# A new cell reaches its pins from Metal2 (by a via from Metal1), so a free
# site under frozen Metal2 wires can only take a cell whose pins push those
# wires aside, and the router then moves the nets that own them. Before the
# fillers go, each free site is counted by the Metal2 tracks of signal wires
# (and the vias that land on Metal2) above it; while the new cells are
# legalized, the sites under two or more such tracks are held by blockers of
# the filler's own size, so that the cells go to the nearest free sites with
# room for their pins (runs/slice-eco.rst).
set busy_tracks 2
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set rows_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
array set metal2_shapes {}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $shape_itr begin [$net getWire]
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
    lappend metal2_shapes([expr {($middle - $rows_bottom) / $row_height}]) [list [$shape xMin] [$shape xMax] $middle]
  }
}
set busy_sites {}
set free_site_count 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  incr free_site_count
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $rows_bottom) / $row_height}]
  set tracks {}
  if {[info exists metal2_shapes($row)]} {
    foreach item $metal2_shapes($row) {
      lassign $item low high middle
      if {$low < [$box xMax] && $high > [$box xMin]} {
        dict set tracks $middle 1
      }
    }
  }
  if {[dict size $tracks] >= $busy_tracks} {
    lappend busy_sites [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
array unset metal2_shapes
puts "disable: [llength $busy_sites] of $free_site_count free sites lie under $busy_tracks or more Metal2 tracks of signal wires"

# Legalizes the new cells with the busy free sites held, but for those under
# a new cell that is already in place (given), and without them where the
# new cells do not fit so.
proc legalize_new_cells {placed} {
  global block busy_sites db
  set boxes [lmap inst $placed {$inst getBBox}]
  set blockers {}
  foreach site $busy_sites {
    lassign $site master x y orient x_low y_low x_high y_high
    set covered 0
    foreach box $boxes {
      if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set blocker [odb::dbInst_create $block [$db findMaster $master] "disable_busy_site_[llength $blockers]"]
    $blocker setOrient $orient
    $blocker setLocation $x $y
    $blocker setPlacementStatus FIRM
    lappend blockers $blocker
  }
  set failed [catch {detailed_placement} message]
  foreach blocker $blockers {
    odb::dbInst_destroy $blocker
  }
  if {$failed} {
    puts "disable: the new cells do not fit the free sites with room for their pins ($message); all free sites taken"
    detailed_placement
  } else {
    puts "disable: new cells legalized with [llength $blockers] busy free sites held"
  }
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]]
}
set wire_lengths {}
foreach net [$block getNets] {
  dict set wire_lengths [$net getName] [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
}

# COPIES OF THE FROZEN WIRES
# Each signal net's wires are copied before the edit, so that a net which the
# router moves to make way can take its frozen wires back where they fit (see
# RESTORED WIRES). A copy is kept on a net of its own without pins, detached,
# so that no step sees it, and those nets go before the outputs are written.
set copy_nets {}
proc copy_wire {wire} {
  global block copy_nets
  set holder [odb::dbNet_create $block "disable_wire_copy_[llength $copy_nets]"]
  lappend copy_nets $holder
  set copy [odb::dbWire_create $holder]
  $copy append $wire
  $copy detach
  return $copy
}
set frozen_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set frozen_wires [$net getName] [copy_wire [$net getWire]]
  }
}
puts "disable: wires of [dict size $frozen_wires] nets copied"
global_route -start_incremental

# NETS AND CELLS OF THE EDIT
# Every net whose pins change loses its wires later, and every new cell is
# listed, so that only they are placed and routed again.
set touched {}
set added {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_cell {master_name name} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is in the database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  return $inst
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the database already"
  }
  return [odb::dbNet_create $block $name]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc inverts {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Nets of a repeater tree from its root, each with its inversions from the
# root.
proc repeater_tree {root} {
  set found [list [list $root 0]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![is_repeater $master_name]} {
        continue
      }
      set output [[output_pin $inst] getNet]
      if {$output ne "NULL"} {
        lappend found [list $output [expr {($parity + [inverts $master_name]) % 2}]]
      }
    }
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# A net with the value of a source net at the given polarity. Sources feed
# critical paths, so the new logic adds no load to their nets beyond one
# buffer or inverter of its own: at a port, on the port's net; on a
# repeater tree, on an early net of the tree whose loads have slack to give.
# A plain register output is read directly, or through one inverter.
proc load_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc net_arrival {net} {
  set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set pin [get_pins [$driver getName]/[[[output_pin $driver] getMTerm] getName]]
  return [tcl::mathfunc::max {*}[get_property $pin arrival_max_rise] {*}[get_property $pin arrival_max_fall]]
}

# Of the tree's nets with this much slack at their loads (ps), the earliest,
# else the one with the most slack.
set tap_slack 30.0
set taps {}
proc tap {root parity} {
  global taps places
  set key [list [$root getName] $parity]
  if {[dict exists $taps $key]} {
    return [dict get $taps $key]
  }
  set tree [repeater_tree $root]
  if {[llength [$root getBTerms]] == 0 && [llength $tree] == 1 && $parity == 0} {
    return $root
  }
  set best [list $root 0]
  if {[llength [$root getBTerms]] == 0} {
    set ranked {}
    foreach entry $tree {
      set net [lindex $entry 0]
      lappend ranked [list $entry [load_slack $net] [net_arrival $net]]
    }
    set roomy [lmap item $ranked {expr {[lindex $item 1] >= $::tap_slack ? $item : [continue]}}]
    if {[llength $roomy] > 0} {
      set best [lindex [lsort -real -index 2 $roomy] 0 0]
    } else {
      set best [lindex [lsort -real -decreasing -index 1 $ranked] 0 0]
    }
  }
  lassign $best net inversions
  set index [dict size $taps]
  set master [expr {($parity ^ $inversions) ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set cell [new_cell $master disable_tap_$index]
  set output [new_net disable_tap_${index}_y]
  attach $cell A $net
  attach $cell Y $output
  dict set places $cell [driver_location $net]
  dict set taps $key $output
  return $output
}

# PATCHED NETLIST
# The synthesized netlist of the patched RTL gives the new registers, their
# names and the logic in front of them. Its names are Verilog's, escaped;
# the database escapes the brackets of a flattened name instead.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft $name \\]]
}

set netlist_file [open $::env(FLOW_ECO_NETLIST)]
set netlist_text [read $netlist_file]
close $netlist_file
set netlist_cells {}
set netlist_drivers {}
set master_outputs {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $netlist_text] {
  if {$master in {module input output inout wire}} {
    continue
  }
  set pins {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] {
    dict set pins $pin $net
  }
  set name [database_name $name]
  if {![dict exists $master_outputs $master]} {
    set liberty_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$liberty_cell eq ""} {
      error "the patched netlist uses $master, which no library holds"
    }
    dict set master_outputs $master [lmap port [get_lib_pins -of_objects $liberty_cell] {
      expr {[get_property $port direction] eq "output" ? [get_property $port name] : [continue]}
    }]
  }
  set outputs [lmap pin [dict get $master_outputs $master] {expr {[dict exists $pins $pin] ? $pin : [continue]}}]
  foreach pin $outputs {
    dict set netlist_drivers [dict get $pins $pin] [list $name $pin]
  }
  dict set netlist_cells $name [list $master $pins $outputs]
}
unset netlist_text
puts "disable: patched netlist with [dict size $netlist_cells] cells"

# NEW REGISTERS
# The registers of the patched netlist that the database lacks. Any other
# difference means that the netlist and the database are not of the same RTL.
set new_registers {}
set unknown {}
dict for {name cell} $netlist_cells {
  lassign $cell master pins
  if {![regexp {^(DFF|SDF)} $master] || [$block findInst $name] ne "NULL"} {
    continue
  }
  if {[regexp {^u_rx\.(gen_entry\\\[\d+\\\]\.disable_q|neighbor_disable)\\\[\d+\\\]} $name]} {
    lappend new_registers $name
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  error "[llength $unknown] registers of the patched netlist are neither in the database nor new disable registers, such as [lrange $unknown 0 4]"
}
set disable_registers {}
foreach name $new_registers {
  if {[regexp {^u_rx\.neighbor_disable\\\[(\d+)\\\]} $name -> neighbor]} {
    dict set disable_registers $neighbor $name
  }
}
if {[dict size $disable_registers] == 0 || [dict size $disable_registers] == [llength $new_registers]} {
  error "the patched netlist lacks the entry or the neighbor disable registers"
}

# LOGIC IN FRONT OF THE NEW REGISTERS
# Each input of a new register is followed back through the patched netlist
# to registers and ports. Buffers are dropped and inverters folded into the
# polarity at which a net is used, so that only the logic gates are copied.
# A source is {kind name parity}: a copied gate, a register or a port.
set copied {}
proc source_of {net} {
  global netlist_cells netlist_drivers copied
  if {![dict exists $netlist_drivers $net]} {
    return [list port $net 0]
  }
  lassign [dict get $netlist_drivers $net] name pin
  lassign [dict get $netlist_cells $name] master pins outputs
  if {[llength $outputs] != 1} {
    error "$name ($master) has [llength $outputs] outputs, where copied logic may have one"
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [source_of [dict get $pins A]]
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    lassign [source_of [dict get $pins A]] kind origin parity
    return [list $kind $origin [expr {1 - $parity}]]
  }
  if {[regexp {^(DFF|SDF|ICG)} $master]} {
    return [list register $name 0]
  }
  if {![dict exists $copied $name]} {
    dict set copied $name {}
    set inputs {}
    dict for {input input_net} $pins {
      if {$input ne $pin} {
        dict set inputs $input [source_of $input_net]
      }
    }
    dict set copied $name $inputs
  }
  return [list gate $name 0]
}

set register_inputs {}
foreach name $new_registers {
  lassign [dict get $netlist_cells $name] master pins
  dict set register_inputs $name D [source_of [dict get $pins D]]
}
puts "disable: [dict size $copied] gates in front of [llength $new_registers] new registers"

# CELLS
# The new registers are scan flops, spliced into the chains below. Copied
# gates keep the master that synthesis chose.
set cell_of {}
foreach name $new_registers {
  lassign [dict get $netlist_cells $name] master pins
  set twin [scan_twin $master]
  if {$twin eq "" || [scan_twin_inverts $master]} {
    error "$name is a $master, which has no scan twin of the same polarity"
  }
  dict set cell_of $name [new_cell $twin $name]
}
set index 0
dict for {name inputs} $copied {
  lassign [dict get $netlist_cells $name] master pins
  dict set cell_of $name [new_cell $master disable_logic_$index]
  incr index
}
set output_net {}
dict for {name inst} $cell_of {
  if {[dict exists $copied $name]} {
    set net [new_net [$inst getName]_y]
    attach $inst [[[output_pin $inst] getMTerm] getName] $net
  } else {
    set net [new_net [$inst getName]_qn]
    attach $inst QN $net
  }
  dict set output_net $name $net
}

# LOOKUP LOADS BY NEIGHBOR
# Each load of a stage_lookup register, through its repeater tree, is judged
# by the registers that its forward cone reaches. A cone that reaches only
# gen_neighbor[n].u_queue is neighbor n's, and its lookup input is gated
# with neighbor_disable[n]. A cone without queues (the receive FIFO's own
# lookups_ahead and the lookup registers' next state) stays. Scan inputs
# stay on the chain. A gate whose cone spans several queues, and whose
# output is fixed while lookups are off, becomes a root of its own, gated at
# its output.
proc owner {inst pin} {
  if {$pin in {SI SE}} {
    return scan
  }
  if {[regexp {^gen_neighbor\\\[(\d+)\\\]\.u_queue\.} [$inst getName] -> neighbor]} {
    return $neighbor
  }
  return [$inst getName]
}

set cone_owners {}
proc net_owners {net} {
  global cone_owners
  set key [$net getName]
  if {[dict exists $cone_owners $key]} {
    return [dict get $cone_owners $key]
  }
  dict set cone_owners $key {}
  set owners [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend owners {*}[pin_owners $iterm]
    }
  }
  set owners [lsort -unique $owners]
  dict set cone_owners $key $owners
  return $owners
}

proc pin_owners {iterm} {
  set inst [$iterm getInst]
  if {[is_register [$inst getMaster]]} {
    return [list [owner $inst [[$iterm getMTerm] getName]]]
  }
  set owners {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend owners {*}[net_owners [$output getNet]]
    }
  }
  return [lsort -unique $owners]
}

# Value of a cell's output from the constant values of its inputs, by the
# function in its Liberty.
proc cell_value {inst values} {
  set output [output_pin $inst]
  set liberty_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$output getMTerm] getName]] 0]
  set function [get_property $liberty_pin function]
  set expression [regsub -all {\m([A-Za-z]\w*)\M} $function {[dict get $values \1]}]
  set expression [string map {* && + || ^ ^ ! !} $expression]
  return [expr [subst $expression]]
}

# Output of a cell while lookups are off: its lookup inputs take their idle
# values, and the output counts only if no other input can change it (an
# AND whose lookup input is idle at 0, say). Empty where one can.
proc idle_output {inst} {
  global idle_values
  set values {}
  set free {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$input getMTerm] getName]
    set net [$input getNet]
    if {$net ne "NULL" && [dict exists $idle_values [$net getName]]} {
      dict set values $pin [dict get $idle_values [$net getName]]
    } else {
      lappend free $pin
    }
  }
  set outputs {}
  for {set combination 0} {$combination < (1 << [llength $free])} {incr combination} {
    set index 0
    foreach pin $free {
      dict set values $pin [expr {($combination >> $index) & 1}]
      incr index
    }
    dict set outputs [cell_value $inst $values] 1
  }
  return [expr {[dict size $outputs] == 1 ? [dict keys $outputs] : ""}]
}

set lookup_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_match\.stage_lookup\\\[(\d+)\\\]} [$inst getName] -> slot]} {
    dict set lookup_registers $slot $inst
  }
}
if {[lsort [dict keys $lookup_registers]] ne {0 1}} {
  error "expected the stage_lookup registers of slots 0 and 1, found [dict size $lookup_registers]"
}

# Every net of the lookup trees with its value while lookups are off (QN of
# the register is then 1).
set idle_values {}
set roots {}
proc note_idle_values {root value} {
  global idle_values
  foreach entry [repeater_tree $root] {
    lassign $entry net parity
    dict set idle_values [$net getName] [expr {$value ^ $parity}]
  }
}
dict for {slot inst} $lookup_registers {
  lappend roots [list [[$inst findITerm QN] getNet] 1]
  note_idle_values [[$inst findITerm QN] getNet] 1
}
set gated_pins {}
set kept_loads 0
set shared_roots 0
for {set index 0} {$index < [llength $roots]} {incr index} {
  lassign [lindex $roots $index] root root_value
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set owners [pin_owners $iterm]
      set neighbors [lmap item $owners {expr {[string is integer $item] ? $item : [continue]}}]
      set others [lmap item $owners {expr {[string is integer $item] || $item eq "scan" ? [continue] : $item}}]
      if {[llength $neighbors] == 0} {
        incr kept_loads
        continue
      }
      if {[llength $neighbors] == 1 && [llength $others] == 0 && !("scan" in $owners && [is_repeater $master_name])} {
        dict lappend gated_pins [list [$net getName] [lindex $neighbors 0]] $iterm
        continue
      }
      if {[is_repeater $master_name]} {
        lappend queue [[output_pin $inst] getNet]
        continue
      }
      if {[llength $others] > 0} {
        error "[$inst getName]/[[$iterm getMTerm] getName] reaches neighbor queues [join $neighbors {, }] and also [lrange $others 0 2]"
      }
      set output [[output_pin $inst] getNet]
      if {[lsearch -exact -index 0 $roots $output] < 0} {
        set value [idle_output $inst]
        if {$value eq ""} {
          error "[$inst getName] is shared by neighbor queues [join $neighbors {, }], and its output follows its other inputs while lookups are off"
        }
        lappend roots [list $output $value]
        note_idle_values $output $value
        incr shared_roots
      }
    }
  }
}
puts "disable: [dict size $gated_pins] groups of lookup loads to gate, $kept_loads loads kept, $shared_roots shared gates gated at their outputs"

# GATES ON THE LOOKUPS
# One gate for each tree net and neighbor: AND with QN of the disable flop
# where the net is 0 while lookups are off, OR with the disable bit itself
# where it is 1. The gate takes over that neighbor's loads of the net.
set disable_inverters {}
set lookup_gates {}
set index 0
dict for {key iterms} $gated_pins {
  lassign $key net_name neighbor
  set net [$block findNet $net_name]
  if {![dict exists $disable_registers $neighbor]} {
    error "neighbor queue $neighbor has lookup loads but no neighbor_disable\[$neighbor\] register"
  }
  set disable_qn [dict get $output_net [dict get $disable_registers $neighbor]]
  set vt [lindex [split [[[[lindex $iterms 0] getInst] getMaster] getName] _] end]
  if {[dict get $idle_values $net_name] == 0} {
    set gate [new_cell AND2x2_ASAP7_75t_$vt neighbor_lookup_gate_$index]
    attach $gate B $disable_qn
  } else {
    if {![dict exists $disable_inverters $neighbor]} {
      set inverter [new_cell INVx2_ASAP7_75t_R neighbor_disable_invert_$neighbor]
      attach $inverter A $disable_qn
      set disabled [new_net neighbor_disable_invert_${neighbor}_y]
      attach $inverter Y $disabled
      dict set disable_inverters $neighbor $disabled
    }
    set gate [new_cell OR2x2_ASAP7_75t_$vt neighbor_lookup_gate_$index]
    attach $gate B [dict get $disable_inverters $neighbor]
  }
  attach $gate A $net
  set gated [new_net neighbor_lookup_gate_${index}_y]
  attach $gate Y $gated
  foreach iterm $iterms {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
  dict set lookup_gates $gate [lmap iterm $iterms {$iterm getInst}]
  incr index
}

# FIRST PLACES
# Each new cell starts at the weighted mean place of the existing cells and
# ports that it connects to, and of the other new cells, in a few rounds.
proc source_place {source} {
  global block cell_of
  lassign $source kind name parity
  switch $kind {
    gate {
      return [list cell [dict get $cell_of $name]]
    }
    register {
      if {[dict exists $cell_of $name]} {
        return [list cell [dict get $cell_of $name]]
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the patched netlist reads register $name, which the database lacks"
      }
      return [list point [location_of $inst]]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "the patched netlist reads port $name, which the database lacks"
      }
      return [list point [driver_location [$bterm getNet]]]
    }
  }
}

# A link is {cell or point, target, weight}. A new register is drawn to the
# logic at its data input, so that the long wire to its loads lies behind
# the flop, where the whole cycle is left. Lookup gates are drawn to their
# loads.
set links {}
proc link {a b weight} {
  global links
  dict lappend links $a [list cell $b $weight]
  dict lappend links $b [list cell $a $weight]
}
dict for {name inputs} [dict merge $copied $register_inputs] {
  set inst [dict get $cell_of $name]
  set weight [expr {[dict exists $register_inputs $name] ? 4 : 1}]
  dict for {pin source} $inputs {
    lassign [source_place $source] kind target
    if {$kind eq "cell"} {
      link $inst $target $weight
    } else {
      dict lappend links $inst [list point $target $weight]
    }
  }
}
dict for {gate loads} $lookup_gates {
  foreach load $loads {
    dict lappend links $gate [list point [location_of $load] 4]
  }
  foreach iterm [[[$gate findITerm B] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      link $gate [$iterm getInst] 1
    }
  }
}
dict for {neighbor net} $disable_inverters {
  set inverter [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  foreach iterm [[[$inverter findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      link $inverter [$iterm getInst] 1
    }
  }
}

set core [$block getCoreArea]
set places {}
foreach inst $added {
  dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {![dict exists $links $inst]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach item [dict get $links $inst] {
      lassign $item kind target weight
      lassign [expr {$kind eq "point" ? $target : [dict get $places $target]}] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr count $weight
    }
    dict set places $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  }
}

# CONNECTIONS
# A copied gate's output that is wanted inverted gets one inverter.
set inverted_outputs {}
proc source_net {source place} {
  global block cell_of output_net inverted_outputs netlist_cells places
  lassign $source kind name parity
  if {$kind eq "port"} {
    return [tap [[$block findBTerm $name] getNet] $parity]
  }
  if {[dict exists $output_net $name]} {
    set net [dict get $output_net $name]
    if {$parity == 0} {
      return $net
    }
    if {![dict exists $inverted_outputs $name]} {
      set inverter [new_cell INVx2_ASAP7_75t_R "[[dict get $cell_of $name] getName]_invert"]
      set inverted [new_net "[[dict get $cell_of $name] getName]_invert_y"]
      attach $inverter A $net
      attach $inverter Y $inverted
      dict set places $inverter $place
      dict set inverted_outputs $name $inverted
    }
    return [dict get $inverted_outputs $name]
  }
  lassign [dict get $netlist_cells $name] master pins
  set output [lindex [lmap {pin net} $pins {expr {$pin in {QN Q GCLK} ? $pin : [continue]}}] 0]
  if {$output ne "QN"} {
    error "the patched netlist reads $name through $output, where only QN is expected"
  }
  return [tap [[[$block findInst $name] findITerm QN] getNet] $parity]
}

dict for {name inputs} [dict merge $copied $register_inputs] {
  set inst [dict get $cell_of $name]
  dict for {pin source} $inputs {
    attach $inst $pin [source_net $source [dict get $places $inst]]
  }
}

# CLOCKS
# An entry disable flop takes the gated clock of its own entry, and a
# neighbor disable flop the ungated clock, each from the leaf of that
# clock's tree nearest to it. A leaf drives flops and nothing else, which
# keeps the new flops off the early RAM branch and the trunk.
# Leaves are ranked by their nearest register, or by their driver where a
# copy of the driver will stand beside it.
proc clock_leaves {root place {by_driver 0}} {
  set leaves {}
  foreach entry [repeater_tree $root] {
    lassign $entry net parity
    if {$parity != 0} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lappend sinks [location_of [$iterm getInst]]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set driver [net_driver $net]
    if {$by_driver && $driver ne ""} {
      lappend leaves [list $net [distance [location_of [$driver getInst]] $place]]
    } else {
      lappend leaves [list $net [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $place}]]]
    }
  }
  if {[llength $leaves] == 0} {
    error "the clock tree from [$root getName] has no register leaf"
  }
  return [lmap entry [lsort -real -index 1 $leaves] {lindex $entry 0}]
}

proc clock_leaf {root place {by_driver 0}} {
  return [lindex [clock_leaves $root $place $by_driver] 0]
}

# The slowest edge, rising or falling, at any register clock pin of a leaf,
# at the slow corner.
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for the clock pin of [[$iterm getInst] getName]"
    }
    foreach edge {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $edge])}]
    }
  }
  return $worst
}

# Each new flop gets a leaf of its own: a copy of the leaf buffer nearest
# its legal place, fed from the same net. Put on a frozen leaf, a flop that
# the legalizer set some way off stretched the leaf's wire: with the leaf
# chosen at the first place one clock pin reached 64.8 ps of slew at the
# typical corner (limit 60 ps, sign-off of commit 8f6d228), and with the
# leaf chosen again by its edge after legalization a stretched leaf clocked
# its launching registers late enough to take setup from +6.0 to -31.5 ps.
# The copy leaves every frozen leaf's wire as it is.
# The copy stands beside the buffer that it copies, so that the frozen net
# above gains a short branch, and flops on the same leaf share one copy. A
# buffer copy is a BUFx4, whose input is a quarter of a BUFx12f's. Placed
# at their flops as full copies, the copies lengthened those ten nets by up
# to 25 um and clocked their 834 registers 3 ps later than the rest (disable
# ECO record, section Clock arrival after the ECO).
set clone_leaves {}
set leaf_copies {}
set cloned {}
set clock_roots {}
set touched_before_clocks $touched
foreach name $new_registers {
  lassign [dict get $netlist_cells $name] master pins
  set clock [dict get $pins CLK]
  if {[dict exists $netlist_drivers $clock]} {
    lassign [dict get $netlist_drivers $clock] gate_name gate_pin
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "$name is clocked by $gate_name, which is no clock gate of the database"
    }
    set root [[$gate findITerm $gate_pin] getNet]
  } else {
    set root [[$block findBTerm $clock] getNet]
  }
  dict set clock_roots $name $root
}

# Clocks a new flop from the leaf whose driver is nearest it: from a copy of
# that driver where it is a buffer or inverter, else from the leaf itself.
proc clock_new_flop {name} {
  global block cell_of clock_roots leaf_copies clone_leaves cloned
  set inst [dict get $cell_of $name]
  set leaf [clock_leaf [dict get $clock_roots $name] [location_of $inst] 1]
  set leaf_driver [net_driver $leaf]
  set leaf_master [expr {$leaf_driver eq "" ? "" : [[[$leaf_driver getInst] getMaster] getName]}]
  if {![regexp {^(BUF|INV)} $leaf_master]} {
    attach $inst CLK $leaf
    return ""
  }
  if {[dict exists $leaf_copies [$leaf getName]]} {
    set clone_net [dict get $leaf_copies [$leaf getName]]
    attach $inst CLK $clone_net
    dict set cloned $name [[[net_driver $clone_net] getInst] getName]
    return ""
  }
  set clone_master $leaf_master
  if {[regexp {^BUF} $leaf_master]} {
    set clone_master BUFx4_ASAP7_75t_[lindex [split $leaf_master _] end]
  }
  set clone [new_cell $clone_master disable_leaf_buffer_[dict size $clone_leaves]]
  set clone_net [new_net disable_leaf_[dict size $clone_leaves]]
  $clone_net setSigType CLOCK
  set master [$clone getMaster]
  lassign [location_of [$leaf_driver getInst]] x y
  $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  attach $clone A [[[$leaf_driver getInst] findITerm A] getNet]
  attach $clone Y $clone_net
  attach $inst CLK $clone_net
  dict set clone_leaves $clone_net $leaf
  dict set leaf_copies [$leaf getName] $clone_net
  dict set cloned $name [$clone getName]
  return $clone
}

# PLACEMENT OF THE NEW CELLS
# Existing cells are locked while the legalizer runs, so only the new cells
# move, into the free sites nearest their first places.
foreach inst $added {
  set master [$inst getMaster]
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize_new_cells {}
set first_cells $added
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
}
check_placement -verbose
set farthest 0
foreach inst $added {
  lassign [dict get $places $inst] x y
  set farthest [expr {max($farthest, [distance [location_of $inst] [list $x $y]])}]
}
puts [format "disable: %d new cells placed, farthest %.1f um from its first place" [llength $added] [to_microns $farthest]]

# LEAF COPIES
# Each flop takes its leaf only now, by the leaf buffer nearest its legal
# place, since the legalizer can set a flop far from its first place: with
# the leaves chosen at the first places, one copy drove 63 um of leaf wire
# to two neighbor_disable flops, whose clock pins reached 73.5 ps of slew at
# the typical corner (limit 60 ps). The copies are then legalized with every
# other cell locked.
set copies {}
foreach name $new_registers {
  set copy [clock_new_flop $name]
  if {$copy ne ""} {
    lappend copies $copy
  }
}
global_connect
foreach inst [concat $locked $first_cells] {
  $inst setPlacementStatus LOCKED
}
legalize_new_cells $first_cells
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
}
foreach inst $first_cells {
  $inst setPlacementStatus PLACED
}
set first_cells $added
check_placement -verbose
foreach name $new_registers {
  if {[dict exists $cloned $name]} {
    set flop [dict get $cell_of $name]
    set copy [$block findInst [dict get $cloned $name]]
    puts [format "disable: clock of %s from %s, %.1f um away" $name [$copy getName] [to_microns [distance [location_of $flop] [location_of $copy]]]]
  }
}

# CLOCK LEAVES FROM THE LEGAL PLACES
# Only a flop whose nearest leaf is driven by a gate, not a buffer, is on a
# frozen leaf, and it is chosen again here.
# The legalizer can put a new flop some way from the leaf chosen at its
# first place, and the leaf's wire then grows to reach it, which slows the
# edge at every flop on that leaf: at sign-off of commit 8f6d228 the clock
# pin of neighbor_disable[0] reached 64.8 ps at the typical corner against
# the limit of 60 ps. Each new flop now takes, of the six register leaves
# of its clock nearest its legal place, the one whose slowest clock edge
# with the flop on it is the least, on wires estimated from placement at
# the slow corner.
set leaf_choices 6
estimate_parasitics -placement
set frozen_leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]} {
    dict set frozen_leaves [$pin getNet] 1
  }
}
set slowest_edge 0.0
foreach leaf [dict keys $frozen_leaves] {
  set slowest_edge [expr {max($slowest_edge, [leaf_slew $leaf])}]
}
puts [format "disable: slowest clock edge at a frozen register, estimated from placement: %.1f ps" $slowest_edge]
foreach name $new_registers {
  if {[dict exists $cloned $name]} {
    continue
  }
  set inst [dict get $cell_of $name]
  set best ""
  foreach leaf [lrange [clock_leaves [dict get $clock_roots $name] [location_of $inst]] 0 [expr {$leaf_choices - 1}]] {
    attach $inst CLK $leaf
    estimate_parasitics -placement
    set slew [leaf_slew $leaf]
    if {$best eq "" || $slew < [lindex $best 1]} {
      set best [list $leaf $slew]
    }
  }
  attach $inst CLK [lindex $best 0]
  estimate_parasitics -placement
  puts [format "disable: clock of %s from leaf %s, slowest edge on it %.1f ps" $name [[lindex $best 0] getName] [lindex $best 1]]
}
# A leaf that was only tried, or that a flop has left, has its frozen pins
# again and keeps its frozen wire.
set clock_leaves_used {}
foreach name $new_registers {
  dict set clock_leaves_used [[[dict get $cell_of $name] findITerm CLK] getNet] 1
  if {[dict exists $cloned $name]} {
    dict set clock_leaves_used [[[$block findInst [dict get $cloned $name]] findITerm A] getNet] 1
  }
}
set tried_leaves 0
foreach net_name [dict keys $touched] {
  if {![dict exists $touched_before_clocks $net_name] && ![dict exists $clock_leaves_used [$block findNet $net_name]]} {
    dict unset touched $net_name
    incr tried_leaves
  }
}
puts "disable: $tried_leaves clock leaves tried and left with their frozen pins"

# SCAN
# Each new flop goes into the chain just ahead of a scan flop on its own
# clock leaf (of any leaf where its leaf has none), taking over that flop's
# scan input and enable. The flop that drove that scan input now drives the
# new flop too, from an output that is also functional: ahead of the
# nearest flop, one such output gained 24 um of wire and its path lost
# 19 ps. So the flop is spliced where the driver of the scan input is
# nearest, among drivers with 30 ps of setup slack in hand on the routed
# wires (a new flop counts as such), or where the driver has the most
# slack if none has. On one leaf the two hops
# keep the hold margin that the chain had there; ahead of the nearest flop
# of another leaf, three hops missed hold by up to 16.5 ps and took 23 hold
# buffers on the new nets (runs/slice-eco.rst). The chain file of
# placement is copied with the new flops in their places.
set chain_file [open $::env(FLOW_SCAN_CHAINS)]
set chain_lines [lrange [split [string trimright [read $chain_file] \n] \n] 1 end]
close $chain_file
set chain_entries {}
foreach line $chain_lines {
  lassign [split $line \t] chain position name
  dict lappend chain_entries $chain $name
}
set chain_of {}
dict for {chain names} $chain_entries {
  foreach name $names {
    dict set chain_of $name $chain
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $chain_of [$inst getName]]} {
    lappend scan_flops [list $inst [location_of $inst]]
  }
}
set spliced {}
foreach name $new_registers {
  set flop [dict get $cell_of $name]
  set place [location_of $flop]
  set leaf [[$flop findITerm CLK] getNet]
  if {[dict exists $clone_leaves $leaf]} {
    set leaf [dict get $clone_leaves $leaf]
  }
  set best ""
  foreach same_leaf {1 0} {
    foreach entry $scan_flops {
      lassign $entry inst location
      if {$same_leaf && [[$inst findITerm CLK] getNet] ne $leaf} {
        continue
      }
      set driver [net_driver [[$inst findITerm SI] getNet]]
      if {$driver eq ""} {
        continue
      }
      set gap [distance [location_of [$driver getInst]] $place]
      set driver_name [[$driver getInst] getName]
      set slack [expr {[dict exists $routed_output_slack $driver_name] ? [dict get $routed_output_slack $driver_name] : 1e30}]
      if {$slack eq ""} {
        set slack 1e30
      }
      set roomy [expr {$slack >= 30.0}]
      if {$best eq "" || $roomy > [lindex $best 3]
          || ($roomy && [lindex $best 3] && $gap < [lindex $best 1])
          || (!$roomy && ![lindex $best 3] && $slack > [lindex $best 2])} {
        set best [list $inst $gap $slack $roomy]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  set next [lindex $best 0]
  set next_name [$next getName]
  attach $flop SI [[$next findITerm SI] getNet]
  attach $flop SE [[$next findITerm SE] getNet]
  attach $next SI [dict get $output_net $name]
  set chain [dict get $chain_of $next_name]
  set names [dict get $chain_entries $chain]
  set position [lsearch -exact $names $next_name]
  dict set chain_entries $chain [linsert $names $position $name]
  dict set chain_of $name $chain
  lappend scan_flops [list $flop $place]
  lappend spliced "$name ahead of $next_name in chain $chain"
}
set lines {}
dict for {chain names} $chain_entries {
  set position 0
  foreach name $names {
    lappend lines "$chain\t$position\t$name"
    incr position
  }
  puts "disable: chain $chain now [llength $names] flops"
}
set chain_file [open $out_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
puts $chain_file [join $lines \n]
close $chain_file
foreach line $spliced {
  puts "disable: scan $line"
}

# TIMING OF THE CHANGED PATHS
# Repair may size and buffer only the new cells and nets: every other cell
# and net is held, so the frozen layout stays as it is. It runs only where a
# path through a new cell is short of the margin below. The extracted
# parasitics know nothing of the new nets, and estimates from placement
# alone came out 140 ps better than extraction on the new cells' long nets,
# so the edit is routed globally first and every net is timed on its global
# route.
proc new_cell_slack {side} {
  global added
  set worst 1e9
  foreach inst $added {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc report_new_paths {stage} {
  puts [format "disable %s: paths through new cells, setup %.1f ps, hold %.1f ps" $stage [new_cell_slack max] [new_cell_slack min]]
}

# On the routed database the global router counts the detailed wires of the
# band as overflow, so it accepts overflow in this stage, and the router's
# rule check of the result judges it instead.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_new_paths "placed"
global_route -start_incremental
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set scan_nets [lmap name $new_registers {[[[dict get $cell_of $name] findITerm SI] getNet] getName}]
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $wire_lengths [$net getName]] && [$net getName] ni $scan_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# Slew and load are repaired first: a source buffer may have to reach the
# stage data of both slots, at opposite edges of the slice. Global routes
# came out about 50 ps better than extraction on the new nets, so setup is
# repaired to that margin. No new cell is made smaller: on a layout that
# misses elsewhere, repair would shrink the source buffers to ease the
# failing paths of their trees, at the new paths' cost. Setup repair sizes
# and adds no buffer: its eleven buffers left the worst new path where
# sizing alone left it (-10.3 ps on global routes, +33.8 ps once routed).
# Slew keeps 20% of the limit in hand, since a detailed route can be longer
# than the global one: without a margin a new net of 200 um from a slew
# repair buffer to three copied gates reached 331.6 ps at the sign-off
# against 320 ps, and with 10% the other inputs of the same gates read
# 360 ps on the stage's extraction (264 ps with 20%).
set setup_margin 50.0
set hold_margin 0.0
repair_design -slew_margin 20
if {[new_cell_slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_size_down -skip_buffering
}
if {[new_cell_slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}
# Shift paths, as in the clock stage
set_case_analysis 1 [get_ports scan_en]
if {[new_cell_slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}
set_case_analysis 0 [get_ports scan_en]
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_new_paths "repaired"

# PLACEMENT OF THE REPAIR CELLS
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
legalize_new_cells $first_cells
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
}
check_placement -verbose

# CHANGES TO THE FROZEN LAYOUT
# No existing cell may have moved, changed or gone.
set moved {}
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name was removed"
  }
  lassign [dict get $before $name] master x y status
  if {[[$inst getMaster] getName] ne $master || [list $x $y] ne [$inst getOrigin]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] existing cells moved or changed, such as [lrange $moved 0 4]"
}

# NETS TO ROUTE AGAIN
# Every net of a new cell and every net whose pins changed loses its wires.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "disable: [llength $added] cells added, 0 cells moved, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

# ROUTING AND FILL
# The router can stop on a pin without access point (DRT-1231) on a net that
# was not touched. That net loses its wires too, and the route runs again.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# HELD WIRES
# The router reworks the wires of any net in its way, whatever their status,
# so the nets that this stage does not touch are held as special nets for the
# route: their shapes become special wires, which the router only avoids.
# After the route each takes its frozen wires back, exactly as they were.
set untouched_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [dict exists $frozen_wires [$net getName]]
      && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    lappend untouched_nets [$net getName]
  }
}
set held {}
proc hold_net {net} {
  global held shape_itr shape
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_itr begin [$net getWire]
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  dict set held [$net getName] 1
}
proc release_net {net {keep_copy 1}} {
  global held frozen_wires
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $frozen_wires [$net getName]] attach $net
  if {$keep_copy} {
    dict set frozen_wires [$net getName] [copy_wire [$net getWire]]
  }
  dict unset held [$net getName]
}
foreach name $untouched_nets {
  hold_net [$block findNet $name]
}
puts "disable: [dict size $held] untouched nets held as special wires for the route"

# CLEARANCE OF THE TRUNK
# The router reads no non-default rule on special wires, so it put new wires
# at the least spacing beside the held trunk, and their coupling clocked
# every register of the slice about 5 ps late (disable ECO record, section
# Clock arrival after the ECO). For the first route, each held net with a
# rule gets a second special wire whose segments are widened across by the
# rule's spacing less the layer's. It is taken off before the rule check,
# since it overlaps the held neighbors, and the later routes that mend the
# check's markers run without it: with it, two markers between new nets
# stayed open.
set clearance_wires {}
proc add_clearance {} {
  global block held clearance_wires
  set clearance_wires {}
  foreach name [dict keys $held] {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set extra_spacing {}
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      dict set extra_spacing [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    }
    set clearance [odb::dbSWire_create $net ROUTED]
    foreach box [[lindex [$net getSWires] 0] getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set extra [expr {[dict exists $extra_spacing [$layer getName]] ? [dict get $extra_spacing [$layer getName]] : 0}]
      if {$extra <= 0} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
      if {$x_high - $x_low >= $y_high - $y_low} {
        odb::dbSBox_create $clearance $layer $x_low [expr {$y_low - $extra}] $x_high [expr {$y_high + $extra}] NONE
      } else {
        odb::dbSBox_create $clearance $layer [expr {$x_low - $extra}] $y_low [expr {$x_high + $extra}] $y_high NONE
      }
    }
    lappend clearance_wires $clearance
  }
}

proc remove_clearance {} {
  global clearance_wires
  foreach clearance $clearance_wires {
    odb::dbSWire_destroy $clearance
  }
  set clearance_wires {}
}

proc route_touched {{with_clearance 0}} {
  global block out_dir clearance_wires
  if {$with_clearance} {
    add_clearance
    puts "disable: [llength $clearance_wires] held clock nets routed round at the spacing of their rule"
  }
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route {*}[detailed_route_flags] -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
    } message]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach {match inst_name pin} [regexp -all -inline {(\S+)/(\w+)} $message] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend blocked [[$inst findITerm $pin] getNet]
      }
    }
    if {[llength $blocked] == 0} {
      error $message
    }
    foreach net $blocked {
      touch $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "disable: route stopped on [llength $blocked] pins without access, their nets are routed again"
  }
  run_hook after_detailed_route
  remove_clearance
}
route_touched 1

# RELEASED WIRES
# Where the new wires cannot get clear of held ones, the router's rule check
# names the held nets in its markers. Those nets are released, with their
# frozen wires as a start, and the route runs again, so that the router may
# move them; every other net stays held. The check is the router's own,
# through a hook; without one no net is released.
set released {}
if {[info commands hook_marker_nets] ne ""} {
  for {set round 1} {$round <= 6} {incr round} {
    set marker_nets [run_hook marker_nets $out_dir/held_check_$round.rpt]
    set names {}
    foreach name $marker_nets {
      if {[dict exists $held $name]} {
        lappend names $name
      }
    }
    puts "disable: release round $round, [llength $marker_nets] nets in markers, [llength $names] of them held"
    if {[llength $marker_nets] == 0} {
      break
    }
    if {[llength $names] == 0} {
      break
    }
    foreach name $names {
      release_net [$block findNet $name]
      dict set released $name 1
    }
    route_touched
  }
}
foreach name [dict keys $held] {
  release_net [$block findNet $name] 0
}
puts "disable: [dict size $released] held nets released to the router"

# RESTORED WIRES
# A released net that the router moved takes its frozen wires back wherever
# no marker of the router's rule check names it, round by round.
set routed_wires {}
set restored {}
set restore_rounds 0
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  dict set routed_wires $name [copy_wire [$net getWire]]
  odb::dbWire_destroy [$net getWire]
  [dict get $frozen_wires $name] attach $net
  dict set restored $name 1
}
if {[dict size $released] > 0} {
  for {set round 1} {$round <= 20} {incr round} {
    set marker_nets [run_hook marker_nets $out_dir/restore_check_$round.rpt]
    set reverted 0
    foreach name $marker_nets {
      if {[dict exists $restored $name]} {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        [dict get $routed_wires $name] attach $net
        dict unset restored $name
        incr reverted
      }
    }
    puts "disable: restore round $round, [llength $marker_nets] nets in markers, $reverted take their routed wires again"
    if {$reverted == 0} {
      set restore_rounds $round
      break
    }
  }
  if {$restore_rounds == 0} {
    error "restored wires still meet markers after 20 rounds"
  }
}
foreach net $copy_nets {
  odb::dbNet_destroy $net
}
puts "disable: [expr {[llength $untouched_nets] - [dict size $released] + [dict size $restored]}] of [llength $untouched_nets] untouched nets keep their frozen wires"
check_antennas -report_file $out_dir/antennas.rpt
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_route_clean $out_dir/route_check.rpt M5

# REPORTS
# Nets whose wire length changed count as rerouted, whether this stage took
# their wires or the router moved them to make way.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  if {![dict exists $wire_lengths [$net getName]] || [dict get $wire_lengths [$net getName]] != $length} {
    incr rerouted
  }
}
report_wire_length
report_design_area
puts [format "utilization %.1f %% (cells, taps and RAMs over the core)" [core_utilization]]
set kinds {}
foreach inst $added {
  set name [$inst getName]
  set kind [expr {[lsearch -exact $new_registers $name] >= 0 ? "flops" :
    [string match *invert* $name] ? "inverters" :
    [string match disable_logic_* $name] ? "copied gates" :
    [string match disable_tap_* $name] ? "source buffers" :
    [string match neighbor_lookup_gate_* $name] ? "lookup gates" : "repair cells"}]
  dict incr kinds $kind
}
puts "disable: [llength $added] cells added ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }])"
set new_nets [llength [lmap name [dict keys $touched] {expr {[dict exists $wire_lengths $name] ? [continue] : $name}}]]
puts "disable: [llength $moved] existing cells moved, $rerouted nets with new wires by length"
puts "disable: nets routed anew: [dict size $touched] taken by this stage ($new_nets new, [expr {[dict size $touched] - $new_nets}] on a changed pin), [expr {[dict size $released] - [dict size $restored]}] untouched nets moved by the router"

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out_dir/bre_slice.odb
write_def $out_dir/bre_slice.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out_dir/bre_slice.v
extract_parasitics {*}[extraction_flags] -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/bre_slice.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/bre_slice.spef
}
report_slack "disable after"
report_new_paths "after"
report_check_types -max_slew -max_capacitance -violators
puts "saved $out_dir/bre_slice.odb, .def, .v, .spef and scan_chains.tsv"
