source $::env(ATC_FLOORPLAN_DATA)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the top's own cells in the strips, channels and corridors.
# M7 ties them and the partitions to M8, and the M9 straps carry the bumps, one rail
# every half bump pitch.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0

# BUMP STRAPS
# Each bump column carries a group of four M9 straps of its net, 2 um apart,
# so that the 16 um bump lands on all four. VDD and VSS columns alternate
# every half bump pitch from the die's origin, VDD first. M9 is 0.4 ohm a
# square and at most 2 um wide, and with one 1.6 um strap a column the drop
# along M9 towards the table reached 18.85% (P14). Each group is one call,
# since a call for each strap kept only every other one. pdngen's -offset is
# to a strap's centre line and counts from the core's corner.
set core_x [lindex $::atc_floorplan(core) 0]
set core_y [lindex $::atc_floorplan(core) 1]
set m9_pitch $::atc_floorplan(m9_pitch)
set wide 1.6
foreach net {VDD VSS} column {0.5 1.5} {
  add_pdn_stripe -grid top -layer M9 -nets [lrepeat 4 $net] -width $wide -spacing 2.0 \
    -pitch [expr {2 * $m9_pitch}] -offset [expr {$column * $m9_pitch - 5.4 - $core_x}]
}

# M8 straps come in blocks of four a rail, 6.25 um apart, so that every bump
# row lies on a strap of its own rail. VDD and VSS bump rows are half a bump
# pitch apart, so straps that alternate rails put each VDD bump over a VSS
# strap, and its current ran 12.5 um down the M9 straps first (P18).
add_pdn_stripe -grid top -layer M8 -nets {VSS VSS VDD VDD VDD VDD VSS VSS} -width $wide \
  -spacing [expr {$m9_pitch / 4 - $wide}] -pitch [expr {2 * $m9_pitch}] -offset [expr {$m9_pitch / 4 - $core_y}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 stripes, reached from M7 straps of their own at
# twice the top's density, since each partition draws its whole current
# through them.
define_pdn_grid -macro -name partitions -cells {atc_slice atc_table} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
