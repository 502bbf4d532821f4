# Lane power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps, with the M6 straps as the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid lane -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Feed the memories' M4 rails through dense M5 straps over each memory, which land on every M6 strap that
# crosses it. Each memory draws its 2.5 mW through these vias; the lane's 5.4 um M5 pitch alone gave one or two
# straps a net over the 8.4 um wide memory, and the drop there was twice the lane's share.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $sram_cell
add_pdn_stripe -grid memories -layer M5 -width $m5_width -pitch $memory_m5_pitch -offset [expr {$memory_m5_pitch / 4}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
