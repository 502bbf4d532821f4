# Lane abstract

source flow/settings.tcl
set_thread_count $threads

# Copy the constraints without driving cells, which the timing model would count into every arc
set source [open $sdc_file]
set view_sdc $results/abstract.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Read the placed lane at one corner alone. With several corners loaded, the fast view would get the slow
# clock-to-output, which hides hold misses at the top, so each corner has a session of its own.
read_kit
read_db $results/3_place.odb
read_sdc $view_sdc
set_wire_values
estimate_parasitics -placement

# Write the timing view, and the layout view with the slow corner
set view_name ekf_lane_[string tolower $corner]
write_timing_model -library_name $view_name $lane_lib
puts "Lane views: $lane_lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $lane_lef
  puts "Lane views: $lane_lef"
}
