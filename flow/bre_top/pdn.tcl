# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, STRAPS AND MESH
# M6 straps cross the slices and feed their M5 straps; M7 joins them to the
# M8 and M9 mesh, which is fed at the bumps. In the spine and the channels
# the rails reach M6 through M5 straps, which stop at the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0

# M6 OVER THE SLICES
# The drop analysis draws each slice's current at the middle and at both ends
# of its M5 strap pins, and a 0.12 um strap (3.9 ohm/um) carries it from
# there to the nearest M6 via. With M6 pairs every 10.8 um from the core's
# edge, the north ends lay 6.2 um from a via and the middle 1.9 um, and the
# slices dropped 15.2 mV. The periodic pairs are therefore set to straddle
# the slices' centre line, and one more pair runs along each slice's north
# and south edge.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_pair [expr {$m6_width + $m6_spacing}]
set m6_edge_inset 0.3
set slice_box [[lindex [macros_of $slice_master] 0] getBBox]
set core_y [to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set slice_low [expr {[to_microns [$slice_box yMin]] - $core_y}]
set slice_high [expr {[to_microns [$slice_box yMax]] - $core_y}]
set m6_offset [expr {fmod(($slice_low + $slice_high - $m6_pair) / 2.0, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -number_of_straps 1 \
  -offset [expr {$slice_low + $m6_edge_inset}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -number_of_straps 1 \
  -offset [expr {$slice_high - $m6_edge_inset - $m6_pair}]

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider spacing between V6 and V8 cuts than pdngen's default
# arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M5 M6}

pdngen
