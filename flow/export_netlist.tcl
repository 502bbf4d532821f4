# Routed netlist

source flow/settings.tcl

# Write the routed level's netlist without its fill and taps
read_kit_views
read_db $results/5_route.odb
set output [env_or NETLIST_OUT $results/5_route.v]
write_verilog -remove_cells [list {*}[lmap vt $vt_flavors {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}] $tap_master] $output
puts "Netlist: $output"
