# SCAN TWINS
# DFFHQN and DFFLQN keep their polarity as SDFH and SDFL. The x4 flops have
# Q, their twins only QN, so those need an inverter behind the swap.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}${vt}
  }
  if {[regexp {^DFF([HL])Qx4(_ASAP7_75t_\w+)$} $master_name -> edge vt]} {
    return SDF${edge}x4${vt}
  }
  return ""
}

proc scan_twin_inverts {master_name} {
  return [regexp {^DFF[HL]Qx4_} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[1-4]_} $master_name]
}

# Area of the standard cells once every flop has its twin.
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return $area
}

# CLOCK DOMAINS
# Follows the clock net back through buffers, inverters and clock gates to
# the input port that drives it.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# CHAIN HELPERS
proc is_sync_first_stage {flop} {
  global scan_sync_first
  foreach pattern $scan_sync_first {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# SDFH and SDFL give only QN: a flop's output net, made where QN is unused.
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}
