source [file dirname [info script]]/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(FLOW_NETLIST)
link_design bre_slice
read_sdc $::env(FLOW_SDC)

# RAMS BY NEIGHBOR
set ram_master fakeram7_64x256
set rams {}
foreach ram [macros_of $ram_master] {
  regexp {(\d+)\D*$} [string map {u_macro {}} [$ram getName]] -> neighbor
  set bank [expr {[string match *even* [$ram getName]] ? "even" : "odd"}]
  dict set rams $bank$neighbor $ram
}
if {[dict size $rams] != 8 || ![dict exists $rams even3] || ![dict exists $rams odd3]} {
  error "the column floorplan is laid out for N = 4, found [dict keys $rams]"
}
set ram_master_db [[ord::get_db] findMaster $ram_master]
set ram_width [to_microns [$ram_master_db getWidth]]
set ram_height [to_microns [$ram_master_db getHeight]]
puts "slice with N = 4: 8 RAMs of $ram_width x $ram_height um, in a column and two pairs"

# OUTLINE
# The width makes a strip of four slices, the spine, two 12 um channels and
# the top's margins 4 to 1, and the height holds the cells at 53 %. With
# H = A / W + 2 core_margin that gives 4 W^2 + b W - 4 A = 0.
set strip_aspect 4.0
set strip_extra_width 93.0    ;# spine, channels and margins of the top
set strip_extra_height 4.32   ;# margins of the top
set utilization 0.53
set tap_share 0.004
set core_margin 0.27
set width_grid 0.432          ;# whole sites and M4/M5 tracks
set height_grid 0.54          ;# pairs of rows
set edge_gap_min 2.0

set cell_area [expr {[scan_cell_area] + [dict size $rams] * $ram_width * $ram_height}]
set core_area [expr {$cell_area / ($utilization - $tap_share)}]
set b [expr {$strip_extra_width - $strip_aspect * ($strip_extra_height + 2 * $core_margin)}]
set width [snap_up [expr {(-$b + sqrt($b * $b + 16 * $strip_aspect * $core_area)) / 8}] $width_grid]
set height [expr {[snap_up [expr {$core_area / $width}] $height_grid] + 2 * $core_margin}]
# The specification's goal on the die area caps the outline: trim whole row
# pairs off the height until it fits.
set die_area_max 34900.0
while {$width * $height > $die_area_max} {
  set height [expr {$height - $height_grid}]
}
if {$height < 4 * $ram_height + 2 * $edge_gap_min} {
  error [format "height %.2f um cannot hold a column of four RAMs" $height]
}
puts [format "strip of 4 slices: %.1f x %.1f um, aspect ratio %.2f" \
  [expr {4 * $width + $strip_extra_width}] [expr {$height + $strip_extra_height}] \
  [expr {(4 * $width + $strip_extra_width) / ($height + $strip_extra_height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $slice_signal_layers

# WEST COLUMN
# The column stands on the west edge, where nothing has to pass it, with all
# pin edges facing east into the logic. Every RAM is MY, so its read data
# leaves at its south end and the four read-data groups lie 46.8 um apart.
# North to south: the even RAMs of neighbors 0 and 1, then the odd ones, so
# that the even slot's RAMs stay in the north half as its pins do.
set column_y [snap_down [expr {($height - 4 * $ram_height) / 2}] 0.048]
set y [expr {$column_y + 3 * $ram_height}]
foreach name {even0 even1 odd1 odd0} {
  place_macro -macro_name [[dict get $rams $name] getName] -location [list 0 $y] -orientation MY -exact
  [dict get $rams $name] setPlacementStatus LOCKED
  set y [expr {$y - $ram_height}]
}

# CORNER PAIRS
# Neighbors 2 and 3 stand back to back at the north edge (even RAMs) and the
# south edge (odd RAMs), level with the column's ends. The west RAM of a pair
# faces the logic beside the column and the east RAM the logic on the pin
# edge, which is as wide, so the slice pins in its rows reach the band
# without crossing a RAM. The south pair is mirrored in X, so its read data
# also faces the band; MX and R180 keep their pins on M4 tracks at y = 24 mod
# 48 nm.
set site_grid 0.054
set face [snap_down [expr {($width - 3 * $ram_width) / 2}] $site_grid]
set pair_x [snap_up [expr {$ram_width + $face}] $site_grid]
set east_x [snap_up [expr {$pair_x + $ram_width}] $site_grid]
set north_y [expr {$column_y + 3 * $ram_height}]
set south_y [expr {$column_y + 0.024}]
foreach name {even2 even3 odd2 odd3} x [list $pair_x $east_x $pair_x $east_x] \
    y [list $north_y $north_y $south_y $south_y] orient {R0 MY MX R180} {
  place_macro -macro_name [[dict get $rams $name] getName] -location [list $x $y] -orientation $orient -exact
  [dict get $rams $name] setPlacementStatus LOCKED
}
puts [format "logic beside the column %.2f um, on the pin edge %.2f um, band %.2f um" \
  [expr {$pair_x - $ram_width}] [expr {$width - $east_x - $ram_width}] [expr {2 * $ram_height}]]

# SCAN FLOPS
source $flow_dir/scan/swap.tcl

# TAPS
# Rows stop 1 um short of each RAM for pin access; every row piece gets a tap
# at both ends.
set ram_halo 1.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS ON THE EAST EDGE
# As in the row floorplan: north to south the even slot, then the return
# lanes with grants, counts, clock, reset and scan, then the odd slot.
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
