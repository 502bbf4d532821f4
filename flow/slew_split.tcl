# Split the routed nets whose extracted slew comes near its limit
#
# Sign-off's extraction read the slew at the loads of two long nets of the balanced eight-lane top about 12% above the
# flow's: net9261, a broadcast bit whose 278 um of wire run round the crowded spine between pins 71 um apart, reached
# 0.336 ns against the cells' 0.32 ns and the lane pin's 0.3199 ns. The routed repairs estimate a net's wire from its
# pins' places, so they leave such a detour alone. Its driver, a repair buffer, had been legalized into the channel
# beside lane 1, whose mouth the spine's wires crowd, so the route left through the south band. A buffer that drives
# such a net is moved halfway between its own driver and its loads; any other driver gets a buffer at the centre of
# the loads, which takes the long wire off them.

# The cells' slew limit at the slow corner, in ps, which every pin of the kit's cells and the lane's views allows
set split_slew_limit 320.0

# Load pins whose slew, on the wires extracted last, lies within the margin (percent) of the limit, by net
proc slow_nets {margin} {
  set_max_transition [expr {$::split_slew_limit * (100 - $margin) / 100.0}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
  # The limit of this session goes back to the cells' own, which no pin exceeds
  set_max_transition $::split_slew_limit [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "slew split: no single pin $name"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return [dict keys $nets]
}

# Put a buffer ahead of all the loads of each net, at their centre, and route the changed nets
proc split_slow_nets {margin buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [slow_nets $margin]
  remove_fillers
  global_route -start_incremental
  set changed {}
  set moved {}
  set index 0
  foreach name $nets {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [$driver instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set source {}
    if {[llength $inputs] == 1 && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set source [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
    }
    if {[llength $source] == 1 && [get_property [$source instance] ref_name] ne "ekf_lane"} {
      # A buffer goes halfway between its driver and its loads
      lassign [[sta::sta_to_db_pin $source] getAvgXY] found x y
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      set to_x [expr {round((($x / double($dbu) + $load_x) / 2) * $dbu - [$master getWidth] / 2)}]
      set to_y [expr {round((($y / double($dbu) + $load_y) / 2) * $dbu - [$master getHeight] / 2)}]
      $inst setLocation $to_x $to_y
      lappend moved $inst
      lappend changed $name [get_full_name [get_nets -of_objects $inputs]]
      puts [format "Slew split: %s, %d loads, driver %s moved to %.1f %.1f um" $name [llength $loads] \
        [get_full_name $cell] [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]
    } else {
      insert_buffer -net $name -load_pins $loads -buffer_cell $buffer_cell -location [list $load_x $load_y] \
        -buffer_name slew_split$index -net_name slew_split_net$index
      lappend changed $name
      puts [format "Slew split: %s, %d loads, buffer at %.1f %.1f um" $name [llength $loads] $load_x $load_y]
    }
    incr index
  }
  puts "Slew split: $index nets"
  if {$index == 0} {
    global_route -end_incremental
    return 0
  }
  # Legalize the new and moved buffers alone, every other cell held where it stands
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_split* [$inst getName]] && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/split_congestion.rpt
  set_thread_count $::route_threads
  lassign [split $::signal_layers($::level) -] bottom_layer top_layer
  set route_args [list -output_drc $::reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1]
  # A call that leaves violations is taken up again from its wires, a few times at most
  for {set call 0} {$call < 4} {incr call} {
    detailed_route {*}$route_args
    set report [open $::reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "Slew split: route call [expr {$call + 1}], $violations violations"
    if {$violations == 0} {
      break
    }
  }
  set_thread_count $::threads
  return $index
}
