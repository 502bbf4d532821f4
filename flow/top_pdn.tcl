# Top power grid

# Connect the supplies, the lanes' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps up to M6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
# Put a strap of each rail a quarter pitch from every lane's centre, where the drop analysis draws the lane's current
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

# Lay the power-only M8 and M9 mesh
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Land the M7 straps on the lanes' M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ekf_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
