set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAIN OF EACH FLOP
set flops_by_port {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops_by_port $port $inst
}

# The level names its chains in scan_chains (chain number and clock port).
set chains_by_port {}
foreach {chain port} $scan_chains {
  dict lappend chains_by_port $port $chain
}
dict for {port flops} $flops_by_port {
  if {![dict exists $chains_by_port $port]} {
    error "[llength $flops] scan flops are clocked from '$port', which has no chain"
  }
}

# ORDER BY LOCATION
# Each domain's flops are cut into equal bands by height, one band a chain,
# and each band is walked in strips, snaking east and west, so that a chain
# starts and ends at the pin edge.
set strip_height 2.16
proc band_order {flops} {
  global strip_height
  set entries {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend entries [list $flop [to_microns $x] [to_microns $y]]
  }
  set entries [lsort -real -index 2 $entries]
  set base [lindex $entries 0 2]
  set strips {}
  foreach entry $entries {
    dict lappend strips [expr {int(([lindex $entry 2] - $base) / $strip_height)}] $entry
  }
  set order {}
  set westward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [lsort -real -index 1 [dict get $strips $strip]]
    if {$westward} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 0]
    }
    set westward [expr {!$westward}]
  }
  return $order
}

set chain_flops {}
dict for {port chains} $chains_by_port {
  set flops {}
  if {[dict exists $flops_by_port $port]} {
    set flops [dict get $flops_by_port $port]
  }
  set flops [lsort -real -index 1 [lmap flop $flops {
    list $flop [to_microns [lindex [$flop getLocation] 1]]
  }]]
  set flops [lmap entry $flops {lindex $entry 0}]
  set count [llength $chains]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set order [band_order [lrange $flops $first $last]]

    # A chain never ends on a synchronizer's first stage: swap it with the
    # nearest earlier flop that is not one.
    set end [expr {[llength $order] - 1}]
    if {$end >= 0 && [is_sync_first_stage [lindex $order $end]]} {
      for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
        if {![is_sync_first_stage [lindex $order $other]]} {
          set flop [lindex $order $end]
          lset order $end [lindex $order $other]
          lset order $other $flop
          break
        }
      }
    }
    dict set chain_flops [lindex $chains $index] $order
  }
}

# CONNECTIONS
# SDFH and SDFL give only QN, so every stage inverts what it shifts.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# The scan outputs come tied low from synthesis: the old driver is taken off,
# with any tie cell behind it that then drives nothing.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Each chain's ends are gated with scan_en: an AND2 of scan_in and scan_en
# drives the first SI, and an AND2 of the last flop's output and scan_en drives
# scan_out. With scan_en held at 0 in functional mode the scan ports then carry
# constants and have no paths to time against the core budgets; in shift mode
# the gates pass the chain. The gates stand at their port, so that the long
# wire of a chain's end lies behind the gate, where repair buffers it, and not
# between the level's pin and a cell far inside. They are set dont_touch,
# since repair, which sees scan_en held at 0, could take them for constants.
set enable [port_net scan_en]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_gates {}
proc scan_gate {name input port} {
  global block gate_master enable scan_gates
  set gate [odb::dbInst_create $block $gate_master $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $enable
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend scan_gates $name
  return $gate
}

foreach chain [lsort -integer [dict keys $chain_flops]] {
  set order [dict get $chain_flops $chain]
  if {[llength $order] == 0} {
    error "chain $chain has no flops"
  }
  set first_gate [scan_gate scan_in_${chain}_gate [port_net scan_in\[$chain\]] scan_in\[$chain\]]
  set previous [odb::dbNet_create $block scan_in_${chain}_gated]
  [$first_gate findITerm Y] connect $previous
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    set previous [output_net $flop]
  }
  set out [port_net scan_out\[$chain\]]
  free_output $out
  set last_gate [scan_gate scan_out_${chain}_gate $previous scan_out\[$chain\]]
  [$last_gate findITerm Y] connect $out
}

# CHAINS THROUGH BLOCKS
# Timing-driven placement may have buffered the connections between the ports
# and a hardened block's scan pins. Those buffers are taken out first, so that
# the gates sit right at the ports.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc merge_buffer {buffer kept} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set other [expr {$input eq $kept ? $output : $input}]
  odb::dbInst_destroy $buffer
  foreach iterm [$other getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  odb::dbNet_destroy $other
}

proc unbuffer_net {net} {
  while {1} {
    set buffer ""
    set driver [net_driver_inst $net]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set buffer $driver
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      return
    }
    merge_buffer $buffer $net
  }
}

# An AND2 of the given net and scan_en, in either pin order, with scan_en
# perhaps behind buffers.
proc enable_nets {} {
  global enable
  set nets [list $enable]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc is_enable_gate {inst net} {
  if {$inst eq "" || ![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]]
  set enabled [llength [lmap input $inputs {expr {$input in [enable_nets] ? 1 : [continue]}}]]
  return [expr {$net in $inputs && $enabled == 1}]
}

# Top chains that belong to a hardened block only pass through the top, gated
# at both ends like the level's own: the block's scan_in takes the AND2 of the
# top's scan_in and scan_en, and the top's scan_out the AND2 of the block's
# scan_out and scan_en. Functional mode then sees constants on both sides of
# the block's scan pins and needs no exception for them. Where the netlist
# brings these gates already, they are checked and kept.
if {[info exists scan_through]} {
  foreach {chain inst_name pin_index} $scan_through {
    set inst [$block findInst $inst_name]
    set in_iterm [$inst findITerm scan_in\[$pin_index\]]
    set out_iterm [$inst findITerm scan_out\[$pin_index\]]
    set in_port [port_net scan_in\[$chain\]]
    set out_port [port_net scan_out\[$chain\]]
    unbuffer_net $in_port
    unbuffer_net $out_port
    unbuffer_net [$in_iterm getNet]
    unbuffer_net [$out_iterm getNet]

    if {[$in_iterm getNet] eq $in_port && [$out_iterm getNet] eq $out_port} {
      set in_gate [scan_gate scan_in_${chain}_gate $in_port scan_in\[$chain\]]
      set gated_in [odb::dbNet_create $block scan_in_${chain}_gated]
      $in_iterm disconnect
      [$in_gate findITerm Y] connect $gated_in
      $in_iterm connect $gated_in

      $out_iterm disconnect
      set block_out [odb::dbNet_create $block scan_out_${chain}_block]
      $out_iterm connect $block_out
      set out_gate [scan_gate scan_out_${chain}_gate $block_out scan_out\[$chain\]]
      [$out_gate findITerm Y] connect $out_port
    } else {
      set in_gate [net_driver_inst [$in_iterm getNet]]
      set out_gate [net_driver_inst $out_port]
      if {![is_enable_gate $in_gate $in_port] || ![is_enable_gate $out_gate [$out_iterm getNet]]} {
        set found [lmap gate [list $in_gate $out_gate] {expr {$gate eq "" ? "nothing" : "[$gate getName] ([[$gate getMaster] getName])"}}]
        error "$inst_name scan pins $pin_index are neither wired to the top's chain $chain nor gated by scan_en: driven by [join $found { and }]"
      }
      lappend scan_gates [$in_gate getName] [$out_gate getName]
    }
    dict set chain_flops $chain [list "through $inst_name scan_in\[$pin_index\]"]
  }
}

global_connect
foreach name $scan_gates {
  set_dont_touch [get_cells $name]
}

# REPORT
set lines {}
puts "scan chains:"
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set order [dict get $chain_flops $chain]
  set port [expr {[dict exists $scan_chains $chain] ? [dict get $scan_chains $chain] : "-"}]
  set length [expr {$port eq "-" ? 0 : [llength $order]}]
  puts [format "  chain %2d  clock %-5s  %5d flops%s" $chain $port $length \
    [expr {$length % 2 ? ", inverts" : ""}]]
  if {$length > $scan_chain_limit} {
    error "chain $chain has $length flops, over $scan_chain_limit"
  }
  set position 0
  foreach flop $order {
    lappend lines "$chain\t$position\t[expr {$port eq {-} ? $flop : [$flop getName]}]"
    incr position
  }
}
set chain_file [open [stage_dir place]/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
puts $chain_file [join $lines \n]
close $chain_file
