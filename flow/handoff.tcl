# Hand-off constraints

source flow/settings.tcl
set_thread_count $threads

# Read the routed level and its extracted wires at the slow and fast corners
read_kit_corners
read_db $results/5_route.odb
set ::clock_tree_built 1
foreach scene {slow fast} {
  read_spef -corner $scene $results/5_route.spef
}

# Read the constraints of the mode that SIGNOFF_MODE names, after the wires, so that each port budget takes the
# register nearest the mean clock arrival at both corners as its reference pin
set mode $::env(SIGNOFF_MODE)
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write them as the timer holds them
set output [env_or SDC_OUT $results/${level}_$mode.sdc]
write_sdc $output
puts "Hand-off: $output"
