# Clock balance of the routed eight-lane top

source flow/settings.tcl
set_thread_count $threads

# Read the routed top and its extracted wires at the slow and fast corners, and write the balanced one beside it
set routed_results $::env(ROUTED_RESULTS)
file mkdir $results
read_kit_corners
read_db $routed_results/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers($level) -clock M4-M6
set_dont_use [concat $dont_use_cells $slvt_buffers]
unset_dont_use $sizable_flops
bar_banned_cells
foreach scene {slow fast} {
  read_spef -corner $scene $routed_results/5_route.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The lane's insertion delay at a corner, the late clock tree path of its timing view at the sharpest clock edge
proc lane_insertion {scene} {
  set view [open $::lane_results/ekf_lane_[dict get {slow ss fast ff} $scene].lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{[^\}]*?values\("([-\d.]+)} $text -> delay]} {
    error "the lane's $scene view has no clock tree path"
  }
  return $delay
}

# Offset of each lane's registers from the mean of the top's own registers at a corner, by the lane's clock pin
proc lane_offsets {scene} {
  set times {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq "ekf_lane"} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lappend times [clock_arrival $pin $scene]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  dict for {lane pin} $::lane_clock_pins {
    dict set offsets $lane [expr {[clock_arrival $pin $scene] + [lane_insertion $scene] - $mean}]
  }
  return $offsets
}

# The lanes' clock pins by lane
set lane_clock_pins {}
foreach lane [get_cells -filter "ref_name == ekf_lane" *] {
  dict set lane_clock_pins [get_full_name $lane] [get_pins -of_objects $lane -filter "lib_pin_name == clk"]
}

# Report each lane's offset at both corners
proc report_lanes {stage} {
  set slow [lane_offsets slow]
  set fast [lane_offsets fast]
  dict for {lane offset} $slow {
    puts [format "%s: %s registers %+.1f ps from the top's mean at the slow corner, %+.1f ps at the fast one" \
      $stage $lane $offset [dict get $fast $lane]]
  }
  return [list $slow $fast]
}
lassign [report_lanes Routed] slow fast

# Delay each lane's clock pin by buffers in series, as many as bring its registers nearest the top's mean halfway
# between the corners. Routed wires clocked the lanes 53 to 78 ps ahead of the mean at SS and 8 to 27 ps at FF, where
# the clock tree stage had put them within 18 ps of it; a buffer adds about 22 ps at SS and 13 ps at FF.
set balance_buffer BUFx12_ASAP7_75t_L
set balance_step 17.7
# Flat timing, with the lane's own netlist and wires, reads the lanes about 8 ps earlier than the lane's view does
set balance_bias 6.0
set branch_delays {15.0 9.0}
remove_fillers
set_global_routing_layer_adjustment $signal_layers($level) 0.25
global_route -start_incremental
set changed_nets {}
set added {}
dict for {lane offset} $slow {
  set count [expr {max(0, round((-($offset + [dict get $fast $lane]) / 2 + $balance_bias) / $balance_step))}]
  set pin [dict get $lane_clock_pins $lane]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend changed_nets [[$iterm getNet] getName]
  for {set step 0} {$step < $count} {incr step} {
    set index [llength $added]
    set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0 + $step * $row_height}]]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $balance_buffer \
      -location $location -buffer_name lane_balance$index -net_name lane_balance_net$index
    lappend added $index
  }
  puts [format "Balance: %s, %d buffers" $lane $count]
}

# Delay the top's earliest leaf clusters by a tree buffer each, where they lie further than the aim below the latest
# register at either corner and the buffer keeps the cluster ahead of it. Routed, the top's own skew was 43 ps at SS
# and 42 ps at FF, from the band's earliest symbol registers to the latest of the central region and the spine.
set arrivals {}
set leaves {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq "ekf_lane"} {
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
    continue
  }
  dict set arrivals [get_full_name $pin] [list [clock_arrival $pin slow] [clock_arrival $pin fast]]
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set latest {}
foreach index {0 1} {
  lappend latest [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times $index}]]
}
set delayed 0
dict for {net pins} $leaves {
  set times [lmap pin $pins {dict get $arrivals [get_full_name $pin]}]
  set early 0
  set room 1
  foreach index {0 1} delay $branch_delays {
    set low [tcl::mathfunc::min {*}[lmap time $times {lindex $time $index}]]
    set high [tcl::mathfunc::max {*}[lmap time $times {lindex $time $index}]]
    set early [expr {$early || [lindex $latest $index] - $low > $routed_skew_aim}]
    set room [expr {$room && $high + $delay < [lindex $latest $index]}]
  }
  if {!$early || !$room} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend changed_nets $net
  insert_buffer -net $net -load_pins $pins -buffer_cell $branch_buffer -location $location \
    -buffer_name lane_balance_leaf$delayed -net_name lane_balance_leaf_net$delayed
  incr delayed
}
puts "Balance: $delayed of the top's leaf clusters delayed"

# Legalize the new buffers alone, every other cell held where it stands
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match lane_balance* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off the lanes' clock nets, which now end at a buffer, and route the changes
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/balance_congestion.rpt
set_thread_count $route_threads
lassign [split $signal_layers($level) -] bottom_layer top_layer
set route_args [list -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_args -verbose 1
set_thread_count $threads
progress "Balance route"

# Time the balanced tree on extracted wires, then even out the top's own tree and repair what the routes left short
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::results/5_route.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::results/5_route.spef
  }
}
extract_and_read
report_lanes Balanced
unset_dont_use $hold_cells
run_hook routed

# Repair once more to margins above the routed design's. Sign-off read the first balanced top 2.5 ps short of setup
# on four lane-to-stage paths at SS, and two long nets 3% and 5% over their slew limits.
set balanced_setup_margin 14
set balanced_slew_margin 10
run_hook balanced
set_dont_use $hold_cells

# Sign-off's extraction read the slew of one long broadcast net 12% above the flow's, past its limit, where the
# repairs saw it within their margin: split the nets that stay within that margin on the extracted wires
source flow/slew_split.tcl
extract_and_read
split_slow_nets $balanced_slew_margin BUFx12f_ASAP7_75t_L
progress "Slew split"

# Fill the rows again and count what the router left
filler_placement [concat {*}[lmap vt $vt_flavors {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "Detailed route: $violations violations"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antennas: $antennas"

# Save the balanced top
write_db  $results/5_route.odb
write_def $results/5_route.def
progress "Save"

# Report timing and the lanes once more on the final wires
extract_and_read
report_lanes Final
set figures [report_stage Final]
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/route_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/route_${scene}_hold.rpt
}
set metrics [open $reports/route_metrics.txt w]
foreach {name value} $figures {
  puts $metrics [format "%s %.1f" $name $value]
}
puts $metrics "balance_buffers [llength $added]"
puts $metrics "route_violations $violations"
puts $metrics "antenna_violations $antennas"
close $metrics
if {$violations > 0} {
  error "the router left $violations violations"
}
