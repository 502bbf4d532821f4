# Level abstract

source flow/settings.tcl
set_thread_count $threads

# Write the views beside the routed level unless VIEWS names another folder
set views [env_or VIEWS $results]

# Copy the constraints without driving cells, which the timing model would count into every arc, and without the
# general derate, which the level above applies to the model's arcs. The memory's own derate stays, since the level
# above can't see it.
set source [open $sdc_file]
set view_sdc $views/abstract.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line] && ![regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Read the routed level and its extracted wires at one corner alone. With several corners loaded, the fast view
# would get the slow clock-to-output, which hides hold misses at the level above, so each corner has a session of
# its own.
read_kit
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results/5_route.spef

# Write the timing view, whose clock tree path is the level's insertion delay, and the layout view with the slow corner
set view_name ${level}_[string tolower $corner]
set view_lib $views/$view_name.lib
set view_lef $views/$level.lef
set label [expr {$level_is_top ? "Top" : "Lane"}]
write_timing_model -library_name $view_name $view_lib
puts "$label views: $view_lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_lef
  puts "$label views: $view_lef"
}
