# KIT AND DESIGN INPUTS
proc read_kit {} {
  foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# A build for another neighbor count has its own folders (FLOW_VARIANT).
proc stage_dir {name} {
  set dir $::env(FLOW_BUILD)/$name$::env(FLOW_VARIANT)
  file mkdir $dir
  return $dir
}

# Every stage leaves a database for the next stage and a DEF for the open tools.
proc save_stage {name} {
  set dir [stage_dir $name]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  puts "saved $dir/$name.odb and $name.def"
}

# GEOMETRY
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A soft blockage keeps out global placement only; legalization and repair
# may still put cells there.
proc place_blockage {x1 y1 x2 y2 {soft 0}} {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  if {$soft} {
    $blockage setSoft
  }
}

# Rows that reach into the box are cut away, and their parts outside it kept, so that
# taps go only where cells can stand.
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set box_x1 [to_dbu $x1]
  set box_y1 [to_dbu $y1]
  set box_x2 [to_dbu $x2]
  set box_y2 [to_dbu $y2]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $box_y1 || [$bounds yMin] >= $box_y2 ||
        [$bounds xMax] <= $box_x1 || [$bounds xMin] >= $box_x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$bounds xMin]
    set row_x2 [$bounds xMax]
    set row_y [$bounds yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_x1 - $row_x1) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x1 + (($box_x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x2 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Pin channels of a RAM slice: east of each RAM whose pins face east (MY,
# R180), up to the next RAM of its row but at most the given width. Each
# entry is {name x1 y1 x2 y2} in microns.
proc pin_channels {rams width} {
  set channels {}
  foreach ram $rams {
    if {[$ram getOrient] ni {MY R180}} {
      continue
    }
    set box [$ram getBBox]
    set x1 [to_microns [$box xMax]]
    set x2 [expr {$x1 + $width}]
    foreach other $rams {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [to_microns [$other_box xMin]] >= $x1} {
        set x2 [expr {min($x2, [to_microns [$other_box xMin]])}]
      }
    }
    set name [string map {.u_macro {} /u_macro {} \\ {}} [$ram getName]]
    lappend channels [list $name $x1 [to_microns [$box yMin]] $x2 [to_microns [$box yMax]]]
  }
  return $channels
}

# Each pin channel is closed to vertical routes across a waist between the
# RAMs' rd_out pins (0 to 12.3 um from the RAM's band side) and their wd_in
# pins (19.5 to 31.8 um). rd_out then leaves through the band-side mouth, and
# wd_in, addr_in, ce_in, we_in and clk come in from the edge gap. The waist
# is given in um from the band side of the RAMs.
proc close_channel_waists {rams width waist_start waist_end} {
  set die [[ord::get_db_block] getDieArea]
  set middle [to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  foreach pin_channel [pin_channels $rams $width] {
    lassign $pin_channel name x1 y1 x2 y2
    if {$y1 > $middle} {
      set box [list $x1 [expr {$y1 + $waist_start}] $x2 [expr {$y1 + $waist_end}]]
    } else {
      set box [list $x1 [expr {$y2 - $waist_end}] $x2 [expr {$y2 - $waist_start}]]
    }
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
  }
}

# Ports of one bus or scalar, in bit order from the highest bit down.
proc ports_of {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name || [string first "$name\[" $port] == 0} {
      lappend found $port
    }
  }
  return [lsort -dictionary -decreasing $found]
}

# Pins along one edge between start and end (um), on every second track of
# the given layers, spread evenly in the order given (west to east, or south
# to north). Tracks taken by a supply strap that reaches the edge are left
# out; straps that end at the core leave the margin for the pin's way in.
proc place_pins_spread {edge layers ports start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set clearance [expr {[$layer getPitch] + [$layer getWidth] / 2}]
    set straps {}
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set reach [to_dbu 1.0]
          set at_edge [switch $edge {
            north {expr {[$wire yMax] > [$die yMax] - $reach}}
            south {expr {[$wire yMin] < [$die yMin] + $reach}}
            east {expr {[$wire xMax] > [$die xMax] - $reach}}
            west {expr {[$wire xMin] < [$die xMin] + $reach}}
          }]
          if {[$wire getTechLayer] eq $layer && $at_edge} {
            lappend straps [expr {$edge in {north south} ? [list [$wire xMin] [$wire xMax]] : [list [$wire yMin] [$wire yMax]]}]
          }
        }
      }
    }
    set keep 1
    foreach track $tracks {
      if {$track < [to_dbu $start] || $track > [to_dbu $end]} {
        continue
      }
      set keep [expr {!$keep}]
      if {!$keep} {
        continue
      }
      set free 1
      foreach strap $straps {
        if {$track > [lindex $strap 0] - $clearance && $track < [lindex $strap 1] + $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $layer_name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {[llength $ports] > [llength $slots]} {
    error "[llength $ports] pins need more than the [llength $slots] free tracks on $edge edge between $start and $end um"
  }
  set step [expr {double([llength $slots]) / max(1, [llength $ports])}]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] track layer_name
    set position [to_microns $track]
    switch $edge {
      east  { set location [list [to_microns [$die xMax]] $position] }
      west  { set location [list [to_microns [$die xMin]] $position] }
      north { set location [list $position [to_microns [$die yMax]]] }
      south { set location [list $position [to_microns [$die yMin]]] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
  return [llength $slots]
}

# REPORTS
proc report_outline {} {
  set die [[ord::get_db_block] getDieArea]
  set width [to_microns [$die dx]]
  set height [to_microns [$die dy]]
  puts [format "outline %.3f x %.3f um, aspect ratio %.2f" $width $height [expr {$width / $height}]]
}

# Cells, taps and macros over the core, fillers left out.
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([to_microns [$core dx]] * [to_microns [$core dy]])}]
}

# TOOL HOOKS
# FLOW_HOOKS may name a file of procs hook_NAME, which add a tool's own
# steps where a stage calls run_hook NAME. Without it the stages run the
# same open commands.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne "" && [info commands run_hook] eq ""} {
  source $::env(FLOW_HOOKS)
}
proc run_hook {name args} {
  if {[info commands hook_$name] ne ""} {
    hook_$name {*}$args
  }
}
