# ROUTING USE BY REGION
# Reads the global router's usage and capacity per gcell, so it needs a
# global_route first. Usage is the share of the region's tracks on that layer,
# counted against all its tracks: where a layer's capacity is cut for the
# detailed router (routing_capacity_cuts), the cut is added back.
proc gcell_range {grid_points low high} {
  set first -1
  set last -1
  for {set i 0} {$i < [llength $grid_points] - 1} {incr i} {
    if {[lindex $grid_points [expr {$i + 1}]] > $low && [lindex $grid_points $i] < $high} {
      if {$first < 0} {
        set first $i
      }
      set last $i
    }
  }
  return [list $first $last]
}

proc region_usage {layer_name x1 y1 x2 y2} {
  set grid [[ord::get_db_block] getGCellGrid]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [gcell_range [$grid getGridX] [to_dbu $x1] [to_dbu $x2]] col_first col_last
  lassign [gcell_range [$grid getGridY] [to_dbu $y1] [to_dbu $y2]] row_first row_last
  set cut 0.0
  if {[info exists ::routing_capacity_cuts] && [dict exists $::routing_capacity_cuts $layer_name]} {
    set cut [dict get $::routing_capacity_cuts $layer_name]
  }
  set usage 0.0
  set capacity 0.0
  set peak 0.0
  for {set col $col_first} {$col <= $col_last} {incr col} {
    for {set row $row_first} {$row <= $row_last} {incr row} {
      set used [$grid getUsage $layer $col $row]
      set tracks [expr {[$grid getCapacity $layer $col $row] / (1.0 - $cut)}]
      set usage [expr {$usage + $used}]
      set capacity [expr {$capacity + $tracks}]
      if {$tracks > 0} {
        set peak [expr {max($peak, double($used) / $tracks)}]
      } elseif {$used > 0} {
        set peak 9.99
      }
    }
  }
  set share [expr {$capacity > 0 ? $usage / $capacity : ($usage > 0 ? 9.99 : 0.0)}]
  return [list $share $peak]
}

# Total overflow on the given layers, in tracks, over all the tracks of each
# layer as above.
proc routing_overflow {layers} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [expr {[llength [$grid getGridX]] - 1}]
  set rows [expr {[llength [$grid getGridY]] - 1}]
  set overflow 0.0
  foreach layer_name $layers {
    set cut 0.0
    if {[info exists ::routing_capacity_cuts] && [dict exists $::routing_capacity_cuts $layer_name]} {
      set cut [dict get $::routing_capacity_cuts $layer_name]
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    for {set col 0} {$col < $columns} {incr col} {
      for {set row 0} {$row < $rows} {incr row} {
        set excess [expr {[$grid getUsage $layer $col $row] - [$grid getCapacity $layer $col $row] / (1.0 - $cut)}]
        if {$excess > 0} {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
  }
  return $overflow
}

# Prints one line a region and writes the same to a table. Each region is
# {name x1 y1 x2 y2}; the limit is a share of the tracks.
proc report_regions {regions layers limit file_name} {
  set table [open $file_name w]
  puts $table "region\t[join [lmap layer $layers {string cat $layer _use}] \t]\t[join [lmap layer $layers {string cat $layer _peak}] \t]"
  puts [format "route  %-44s %s" region [join [lmap layer $layers {format "%6s use  peak" $layer}] "  "]]
  set worst 0.0
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set shares {}
    set peaks {}
    foreach layer $layers {
      lassign [region_usage $layer $x1 $y1 $x2 $y2] share peak
      lappend shares $share
      lappend peaks $peak
      set worst [expr {max($worst, $share)}]
    }
    set flag [expr {[tcl::mathfunc::max {*}$shares] > $limit ? "  over [expr {round(100 * $limit)}] %" : ""}]
    puts [format "route  %-44s %s%s" $name [join [lmap share $shares peak $peaks {
      format "%10.0f %% %4.0f %%" [expr {100 * $share}] [expr {100 * $peak}]
    }] "  "] $flag]
    puts $table "$name\t[join [lmap share $shares {format %.3f $share}] \t]\t[join [lmap peak $peaks {format %.3f $peak}] \t]"
  }
  close $table
  return $worst
}
