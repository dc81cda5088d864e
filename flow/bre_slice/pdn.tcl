# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M5 STRAPS
# The M5 straps are the slice's supply pins; the top reaches them from M6.
# They run over the RAMs too, where they take about 7 % of the M5 tracks.
# The pitch is a whole number of M5 tracks, so every strap stays on a track
# of the top in both orientations of the slice.
set strap_width 0.12
set strap_pitch 5.376
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch \
  -offset 1.2 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# RAM RAILS
# Each RAM's M4 rails are joined to the M5 straps that cross it.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
