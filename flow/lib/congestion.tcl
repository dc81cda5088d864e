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

# CHANNEL MOUTHS
# The same report as at placement: each pin channel's mouths on M3 and M5,
# M5 over each RAM row, and the gaps at the edges on M2 and M4, from the
# global router's usage. Writes the tables into the given folder.
proc report_channel_mouths {dir} {
  set mouth_depth 1.0
  set rams [macros_of fakeram7_64x256]
  set die [[ord::get_db_block] getDieArea]
  set middle [to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set mouths {}
  foreach pin_channel [pin_channels $rams 30.0] {
    lassign $pin_channel name x1 y1 x2 y2
    set width [format %.1f [expr {$x2 - $x1}]]
    set south_end [expr {$y1 > $middle ? "band" : "edge"}]
    set north_end [expr {$y2 < $middle ? "band" : "edge"}]
    lappend mouths [list "$name $width um, $south_end end" $x1 [expr {$y1 - $mouth_depth}] $x2 [expr {$y1 + $mouth_depth}]]
    lappend mouths [list "$name $width um, $north_end end" $x1 [expr {$y2 - $mouth_depth}] $x2 [expr {$y2 + $mouth_depth}]]
  }

  set row_spans {}
  foreach ram $rams {
    set box [$ram getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set ram_rows {}
  set gaps {}
  dict for {y1 spans} $row_spans {
    set x1 [to_microns [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]]
    set x2 [to_microns [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
    set y2 [to_microns [lindex $spans 0 2]]
    set y1 [to_microns $y1]
    lappend ram_rows [list "over the RAMs at y = [format %.1f $y1]" $x1 $y1 $x2 $y2]
    if {$y1 > $middle} {
      lappend gaps [list "north gap" $x1 $y2 $x2 [to_microns [$die yMax]]]
    } elseif {$y2 < $middle} {
      lappend gaps [list "south gap" $x1 [to_microns [$die yMin]] $x2 $y1]
    }
  }
  set worst [report_regions $mouths {M3 M5} 0.70 $dir/congestion_mouths.tsv]
  set worst_over_rams [report_regions $ram_rows {M5} 0.70 $dir/congestion_rams.tsv]
  set worst_gaps [report_regions $gaps {M2 M4} 0.70 $dir/congestion_gaps.tsv]
  puts [format "worst mouth use %.0f %%, M5 over the RAMs %.0f %%, gaps %.0f %%, overflow %.0f tracks on M2 to M5" \
    [expr {100 * $worst}] [expr {100 * $worst_over_rams}] [expr {100 * $worst_gaps}] [routing_overflow {M2 M3 M4 M5}]]
}
