# FLOPS TO SCAN TWINS
# The database edits go through the timer's callbacks, so the netlist in STA
# follows. Flops without a twin (asynchronous set or reset) stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^(DFF|ASYNC_DFF)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }

  set name [$inst getName]
  set inverts [scan_twin_inverts [$master getName]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]

  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {$inverts && [dict exists $nets Q]} {
    set vt [lindex [split $twin _] end]
    set inner [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect [dict get $nets Q]
  } elseif {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}

puts "scan swap: $swapped flops now scan flops, [llength $kept] without a twin"
foreach entry $kept {
  puts "  kept $entry"
}
