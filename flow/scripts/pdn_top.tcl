# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid and the mesh
# pdngen wants every strap layer crossed by the next one up, so M6 reaches
# the M8 and M9 mesh through thin M7 straps rather than a bare via stack.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pairs stand clear of the partitions' centre lines, where the
# post-grid hook puts straps of its own: at an offset of 9.052 um every
# partition's centre lies 2 um from the nearest pair.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 9.052
# M8 and M9 as dense as their rules allow (2 um wide at most, 1 um apart):
# at 1.6 um every 16 um the mesh alone gave 4 to 5 points of the static drop
# (run 14, 8.1% in all).
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts above M6 wider than pdngen's default arrays, which break
# the deck's via spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the partitions' M6 supply pins from the M7 straps
# The post-grid hook adds a strap pair across each partition's centre.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dse_lane dse_rebuild} \
  -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
