# Top power grid: M1 and M2 rails, M5 to M7 straps for the top's cells, M8 and M9 over the die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the die-wide straps, with the supply pins on M9 under the bumps. The M7 straps
# cross the lanes and join their M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# Each lane draws its current through the M7 straps that cross it, and M8 feeds them every 5 um.
# The kit's rules allow an M7 strap 0.64 um at most, so the straps stand at 5.4 um: at 10.8 um the
# drop came to 2.46% against the 2.25% share.
add_pdn_stripe -grid top -layer M7 -width 0.64 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# Bumps of each rail sit on a 40 um grid, the two rails 20 um apart. At a 10 um pitch every 16 um
# pad covers an M9 strap of its own rail wherever the grid starts, and M9 is thin enough in
# sign-off (0.4 ohm a square) that the straps under a pad are 4 um wide.
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 0.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between these straps break the cut spacing of the kit's rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 supply pins under the top's M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rp_lane \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
