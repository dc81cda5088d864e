source [file dirname [info script]]/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(FLOW_NETLIST)
link_design bre_slice
read_sdc $::env(FLOW_SDC)

# RAMS BY MASTER
# Even RAMs hold the masks of even sets, odd RAMs those of odd sets; the
# neighbor number is the last number in the instance name.
set ram_master fakeram7_64x256
set even_rams {}
set odd_rams {}
foreach ram [macros_of $ram_master] {
  regexp {(\d+)\D*$} [string map {u_macro {}} [$ram getName]] -> neighbor
  if {[string match *even* [$ram getName]]} {
    lappend even_rams [list $neighbor $ram]
  } else {
    lappend odd_rams [list $neighbor $ram]
  }
}
set even_rams [lmap entry [lsort -integer -index 0 $even_rams] {lindex $entry 1}]
set odd_rams [lmap entry [lsort -integer -index 0 $odd_rams] {lindex $entry 1}]
set neighbors [llength $even_rams]
if {$neighbors != [llength $odd_rams] || $neighbors < 3 || $neighbors > 5} {
  error "expected N even and N odd $ram_master (N = 3 to 5), found [llength $even_rams] and [llength $odd_rams]"
}
set ram_master_db [[ord::get_db] findMaster $ram_master]
set ram_width [to_microns [$ram_master_db getWidth]]
set ram_height [to_microns [$ram_master_db getHeight]]
puts "slice with N = $neighbors: [expr {2 * $neighbors}] RAMs of $ram_width x $ram_height um"

# OUTLINE
# Width: the RAM rows with a pin channel per facing pair, and the logic column
# on the pin edge. Height: the utilization, but never less than both RAM rows
# set in from the edges with a band between them. At N = 5 the fifth pair
# stands in the band.
set edge_gap 5.0              ;# RAM row to the north or south edge
# A facing pair's channel carries 779 nets: 512 rd_out, 256 shared wd_in,
# 6 addr_in, 2 ce_in, 2 we_in and clk. Left to itself the global router takes
# all of them through the band-side mouth. A waist in each channel, closed to
# vertical routes at placement, sends wd_in and the controls, whose pins lie
# in the RAM's outer half, round by the edge gap, so the band-side mouth
# carries the 512 rd_out nets and the band's own wiring. M3 and M5 give 49
# tracks a micron, so rd_out takes 48 % of a 22 um mouth; routes over the
# RAMs to the gap and the band's wiring at the mouth add up to 16 % more.
set channel 22.0              ;# pin channel of a facing pair
set column 15.0               ;# logic column on the pin edge
set band_min 20.0             ;# central band at N = 3 and 4
set band_margin 10.0          ;# band above and below the fifth pair
set utilization 0.53
set tap_share 0.004           ;# taps, as a share of the core
set site_grid 0.054
set row_height 0.27
set height_grid 0.54          ;# pairs of rows
set core_margin 0.27          ;# keeps the outer rails and their vias inside the die
set width_grid 0.432          ;# whole sites and M4/M5 tracks

set rams_in_row [expr {min($neighbors, 4)}]
set pairs_in_row [expr {($rams_in_row + 1) / 2}]
set row_length [expr {$rams_in_row * $ram_width + $pairs_in_row * $channel}]
set width [snap_up [expr {$row_length + $column}] $width_grid]

set band [expr {$neighbors == 5 ? $ram_height + 2 * $band_margin : $band_min}]
set height_min [expr {2 * ($edge_gap + $ram_height) + $band}]
set cell_area [expr {[scan_cell_area] + [llength [concat $even_rams $odd_rams]] * $ram_width * $ram_height}]
set height_util [expr {$cell_area / (($utilization - $tap_share) * $width)}]
set height [expr {[snap_up [expr {max($height_min, $height_util)}] $height_grid] + 2 * $core_margin}]
if {$height_min > $height_util} {
  puts "height set by the RAM rows ([format %.1f $height_min] um), not by utilization"
}

# FROZEN OUTLINE
# At N = 4 the outline was frozen with the RTL, and the top and its pin plan
# are built on it. Later RTL changes fill it a little more rather than move it.
set frozen_outline {4 {192.24 181.44}}
if {[dict exists $frozen_outline $neighbors]} {
  lassign [dict get $frozen_outline $neighbors] frozen_width frozen_height
  if {abs($frozen_width - $width) > 0.001} {
    error "the RAM rows need a width of $width um, not the frozen $frozen_width um"
  }
  puts [format "frozen outline: height %.2f um kept, where the utilization would give %.2f um" $frozen_height $height]
  set height $frozen_height
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $slice_signal_layers

# RAM ROWS
# A facing pair is MY then R0, pins toward the channel between them. Even
# RAMs keep the pins of R0 and MY on M4 tracks at y = 0 mod 48 nm, odd RAMs
# (MX, R180) at y = 24 mod 48 nm.
set north_y [expr {[snap_down [expr {$height - $edge_gap - $ram_height}] 0.048]}]
set south_y [expr {[snap_up [expr {$edge_gap - 0.024}] 0.048] + 0.024}]

proc place_ram_row {rams y orients} {
  global ram_width channel site_grid
  set x 0.0
  set index 0
  foreach ram $rams {
    set facing_west [expr {$index % 2}]
    place_macro -macro_name [$ram getName] -location [list $x $y] \
      -orientation [lindex $orients $facing_west] -exact
    $ram setPlacementStatus LOCKED
    set x [expr {$x + $ram_width}]
    if {!$facing_west} {
      set x [expr {$x + $channel}]
    }
    set x [snap_up $x $site_grid]
    incr index
  }
  return $x
}

set row_end [place_ram_row [lrange $even_rams 0 3] $north_y {MY R0}]
place_ram_row [lrange $odd_rams 0 3] $south_y {R180 MX}
if {$neighbors == 5} {
  set band_y [snap_down [expr {($height - $ram_height) / 2}] 0.048]
  place_ram_row [list [lindex $even_rams 4] [lindex $odd_rams 4]] $band_y {MY R0}
}

# KEEP-OUTS
# The gap between each RAM row and its edge holds no cells, so every pin
# channel opens at both ends and M5 over the RAMs is reached from M4 there.
# Each channel's clk, ce_in and we_in pins lie at its outer end, though, which
# the band reaches only over a RAM or round by the gap. A pocket of rows in
# the gap at that end takes the RAM clock drivers and any repair buffers on
# those pins, so that their last wires are a few microns long. In the first
# full pass a driver in the band reached its RAMs' clock pins over about
# 80 um of gap wiring, with 200 ps of slew.
set pocket_width 6.0
set pockets {}
foreach pin_channel [pin_channels [macros_of $ram_master] $channel] {
  lassign $pin_channel name x1 y1 x2 y2
  set centre [expr {($x1 + $x2) / 2}]
  lappend pockets [list [snap_down [expr {$centre - $pocket_width / 2}] $site_grid] \
    [snap_up [expr {$centre + $pocket_width / 2}] $site_grid]]
}
set pockets [lsort -unique -real -index 0 $pockets]
foreach gap [list [list [expr {$north_y + $ram_height}] $height] [list 0 $south_y]] {
  lassign $gap y1 y2
  set x1 0
  foreach pocket $pockets {
    lassign $pocket pocket_x1 pocket_x2
    place_blockage $x1 $y1 $pocket_x1 $y2
    cut_rows $x1 $y1 $pocket_x1 $y2
    set x1 $pocket_x2
  }
  place_blockage $x1 $y1 $row_end $y2
  cut_rows $x1 $y1 $row_end $y2
}

# The channels hold no cells and have no rows, so that the pins' escape has
# the whole channel: with soft keep-outs, repair and legalization had put about
# 170 buffers into each east channel. The keep-out reaches 4 um into the band
# in front of each band-side mouth, where the channel's nets fan out. The
# receive FIFO and the beat register, pulled in by the shared RAM inputs,
# would otherwise bring their own wiring into the mouth.
set mouth_apron 4.0
set middle [expr {$height / 2}]
foreach pin_channel [pin_channels [macros_of $ram_master] $channel] {
  lassign $pin_channel name x1 y1 x2 y2
  if {$y1 > $middle || $y2 > $middle && $y1 < $middle} {
    set y1 [expr {$y1 - $mouth_apron}]
  }
  if {$y2 < $middle || $y2 > $middle && $y1 < $middle} {
    set y2 [expr {$y2 + $mouth_apron}]
  }
  place_blockage $x1 $y1 $x2 $y2
  cut_rows $x1 $y1 $x2 $y2
}

# MOUTH CORNERS
# The read data of the RAM west of a channel leaves the band-side mouth and
# turns west at once, over the first gates that it feeds. In runs F and H
# over a hundred of those gates stood within 4 um of the mouth's west
# corner, where the router then ran out of M2 and M4 tracks (more nets than
# tracks, nearly all its unfinished spots). The corner is kept free of cells
# so that its tracks carry the turn. Only the east channel needs it: its
# mouths also pass the band's traffic to and from the pin edge, and the west
# channel's corners had a few markers at most.
set corner_width 6.0
set corner_depth 6.0
foreach pin_channel [pin_channels [macros_of $ram_master] $channel] {
  lassign $pin_channel name x1 y1 x2 y2
  if {$x1 < $width / 2} {
    continue
  }
  set corner_x1 [snap_down [expr {$x1 - $corner_width}] $site_grid]
  if {$y1 > $middle} {
    set corner_y1 [expr {$y1 - $corner_depth}]
    set corner_y2 $y1
  } else {
    set corner_y1 $y2
    set corner_y2 [expr {$y2 + $corner_depth}]
  }
  place_blockage $corner_x1 $corner_y1 $x1 $corner_y2
  cut_rows $corner_x1 $corner_y1 $x1 $corner_y2
}

# SCAN FLOPS
source $flow_dir/scan/swap.tcl

# TAPS
# Rows stop 1 um short of each RAM for pin access; every row piece gets a tap
# at both ends.
set ram_halo 1.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS ON THE EAST EDGE
# North to south: the even slot, then the return lanes with grants, counts,
# clock, reset and scan, then the odd slot.
set even_slot [concat [ports_of bc0_valid] [ports_of bc0_write] [ports_of bc0_data]]
set middle [concat [ports_of bc_older] [ports_of bc_credit] [ports_of grant] [ports_of req_count] \
  [ports_of ret0_valid] [ports_of ret0_data] [ports_of clk] [ports_of rst_n] [ports_of slice_id] \
  [ports_of scan_en] [ports_of scan_in] [ports_of scan_out] [ports_of ret1_valid] [ports_of ret1_data]]
set odd_slot [concat [ports_of bc1_valid] [ports_of bc1_write] [ports_of bc1_data]]
set pin_layers M4
set corner 2.0
place_pins_spread east $pin_layers [lreverse [concat $even_slot $middle $odd_slot]] \
  $corner [expr {$height - $corner}]

set placed_ports [concat $even_slot $middle $odd_slot]
set missing [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in $placed_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  $bterm getName
}]
if {[llength $missing] > 0} {
  error "no place for ports [lrange $missing 0 9]: the port list is out of date"
}

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# REPORT
report_outline
puts [format "utilization %.1f %% (cells, taps and RAMs over the core)" [core_utilization]]
save_stage floorplan
