# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps where the top has rows, the band and the channels;
# M7 straps over everything, M8 and M9 above, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 offset puts a VSS and VDD pair 0.4 um either side of the partitions'
# centre line (x = 125.28 um), where the partitions' M6 pins draw their current,
# so that the M6 pin stub of the drop budget in doc/floorplan.rst stays short.
# The partitions are 237.6 um wide, 22 pitches of 10.8 um, so at that pitch
# the centre-line pair would repeat astride both partition edges: over the
# partitions' edge pins, which it closed to M7 (top-route-5's global route),
# and with one supply in each side strip. At 11.2 um (175 M7 tracks) the pair
# repeats at the outer edge of each side strip (0.33 um inside the core), so
# each side strip holds a strap of both supplies and no strap lies within
# 3.7 um of a partition edge.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 11.2 -offset 0.6
# M8 and M9 carry no signals, so each net gets a strap every 5.4 um, as
# dense as the deck's 1.0 um spacing of wide straps allows, and every 16 um
# bump pad lands on straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.2 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.2 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at pdngen's default pitch break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins join the M7 straps that cross them
define_pdn_grid -name partition -macro -cells lnk_port -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply rails join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64} -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
