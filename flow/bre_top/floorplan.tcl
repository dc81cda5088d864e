source [file dirname [info script]]/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(FLOW_NETLIST)
link_design bre_top
read_sdc $::env(FLOW_SDC)

# SLICES BY MASTER
# West to east: u_slice0 and u_slice1 in R0, the spine, u_slice2 and u_slice3
# mirrored (MY), so every slice turns its pin edge toward the spine.
set slice_master bre_slice
set slices {}
foreach slice [macros_of $slice_master] {
  regexp {(\d+)\D*$} [$slice getName] -> index
  lappend slices [list $index $slice]
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 4} {
  error "expected four $slice_master instances, found [llength $slices]"
}
set slice_master_db [[ord::get_db] findMaster $slice_master]
set slice_width [to_microns [$slice_master_db getWidth]]
set slice_height [to_microns [$slice_master_db getHeight]]

# OUTLINE
# The slices fill the strip's height. A margin of whole rows and M4 tracks
# runs round the core, so the slices' pins stay on the top's M4 tracks and
# the top's straps end short of the pins on the edges.
set channel_max 12.0
set spine 65.0
set margin 2.16
set width_grid 0.432
set channel [snap_down $channel_max $width_grid]
set spine [snap_up $spine $width_grid]

# The slices' own M4 and M5 tracks stay on the top's. The slice is a whole
# number of M5 pitches wide and the M5 tracks lie a quarter pitch off the
# origin, so a copy in MY matches them only when its origin is half a pitch
# off the grid of the R0 copies. The spine takes the extra half pitch.
set m5_pitch [to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set spine_x1 [expr {$margin + 2 * $slice_width + $channel}]
set spine_x2 [expr {[snap_up [expr {$spine_x1 + $spine}] $m5_pitch] + $m5_pitch / 2}]
set spine [expr {$spine_x2 - $spine_x1}]
set site_width 0.054
set core_width [snap_up [expr {4 * $slice_width + 2 * $channel + $spine}] $site_width]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$slice_height + 2 * $margin}]
puts [format "strip: slices %.3f x %.3f um, channels %.3f um, spine %.3f um" \
  $slice_width $slice_height $channel $spine]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $top_signal_layers

# SLICE PLACEMENT
set x $margin
foreach slice $slices orient {R0 R0 MY MY} gap [list $channel $spine $channel 0] {
  place_macro -macro_name [$slice getName] -location [list $x $margin] -orientation $orient -exact
  $slice setPlacementStatus LOCKED
  set x [expr {$x + $slice_width + $gap}]
}

# Every slice signal pin must lie on an M4 track of the top.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set off_track {}
foreach slice $slices {
  lassign [$slice getOrigin] slice_x slice_y
  foreach iterm [$slice getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set y [expr {$slice_y + ([$box yMin] + [$box yMax]) / 2}]
        if {[[$box getTechLayer] getName] ne "M4" || ($y - $m4_origin) % $m4_step != 0} {
          lappend off_track "[$slice getName]/[$mterm getName]"
        }
      }
    }
  }
}
if {[llength $off_track] > 0} {
  error "[llength $off_track] slice pins off the top's M4 tracks, such as [lrange $off_track 0 4]"
}
puts "slices: every signal pin on an M4 track of the top"

# SCAN FLOPS
source $flow_dir/scan/swap.tcl

# TAPS
# No rows stand over the slices or in the margin beside them.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 0.5 -halo_width_y $margin

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# PINS
# Descriptor pins on the north edge and copy pins on the south edge, within
# the spine, on M5 and M7. clk and rst_n enter at the north edge between the
# two descriptor lanes. APB, scan, pclk and presetn are on the west edge, M6.
set north [concat [ports_of desc0_valid] [ports_of desc0_ready] [ports_of desc0_data] \
  [ports_of clk] [ports_of rst_n] \
  [ports_of desc1_valid] [ports_of desc1_ready] [ports_of desc1_data]]
set south {}
foreach port {0 1 2 3} {
  lappend south {*}[ports_of copy${port}_valid] {*}[ports_of copy${port}_ready] {*}[ports_of copy${port}_data]
}
set west [concat [ports_of pclk] [ports_of presetn] [ports_of psel] [ports_of penable] [ports_of pwrite] \
  [ports_of paddr] [ports_of pwdata] [ports_of prdata] [ports_of pready] [ports_of pslverr] \
  [ports_of scan_en] [ports_of scan_in] [ports_of scan_out]]
set west_span 40.0
set west_y1 [expr {($height - $west_span) / 2}]

place_pins_spread north {M5 M7} $north $spine_x1 $spine_x2
place_pins_spread south {M5 M7} $south $spine_x1 $spine_x2
place_pins_spread west {M6} [lreverse $west] $west_y1 [expr {$west_y1 + $west_span}]

set placed_ports [concat $north $south $west]
set missing [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in $placed_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  $bterm getName
}]
if {[llength $missing] > 0} {
  error "no place for ports [lrange $missing 0 9]: the port list is out of date"
}

# REPORT
report_outline
puts [format "utilization %.1f %% (cells, taps and slices over the core)" [core_utilization]]
save_stage floorplan
