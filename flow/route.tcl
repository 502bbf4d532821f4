# Routing

source flow/settings.tcl
set_thread_count $threads

# Read the clock tree at the slow and fast corners
read_kit_corners
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers($level) -clock M4-M6
set_dont_use [concat $dont_use_cells $slvt_buffers]
unset_dont_use $sizable_flops
bar_banned_cells

set block [ord::get_db_block]


# Route globally, with a quarter of each layer kept for the detailed router
set_global_routing_layer_adjustment $signal_layers($level) 0.25
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -verbose]
set overflow -1
if {[regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage horizontal vertical overflow]} {
  puts "Global route: $usage% of the tracks used, overflow $overflow"
}
estimate_parasitics -global_routing
set global_figures [report_stage "Global route"]
progress "Global route"

# Even out the tree on the global routes, and repair where setup or hold is short of its margin. The routed tree's
# own evening out is judged against hold that is already met, and at the top it was undone for a 14 ps miss, which
# the repair here mends.
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  run_hook global
  repair_design
  repair_timing -setup -setup_margin $setup_margin -few_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
  estimate_parasitics -global_routing
  set global_figures [report_stage "Repaired"]
  progress "Repair"
}

# Check antennas on the global routes, and repair them with jumpers where any are found
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "Antennas on the global routes: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Route in detail
set_thread_count $route_threads
lassign [split $signal_layers($level) -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
progress "Detailed route"

# Even out the routed tree and mend what timing the routes left short of the margins
unset_dont_use $hold_cells
run_hook routed
set_dont_use $hold_cells
set_thread_count $threads

# Even out the six-lane top's routed tree at its leaves, and repair what that costs, twice, since each round's new
# routes and repairs move some leaves again. The routed tree's own evening out left the top's registers 47 ps apart at
# SS and 52 ps at FF, from the central preview units to a few registers of the reduction stages in the spine and of
# the east band, whose branches the routes had made late.
if {$level_is_top && !$clock_trunk($level)} {
  source flow/clock_leaves.tcl
  set leaf_late_aim 18
  set leaf_early_aim 25
  set leaf_delays {15.0 9.0}
  set balanced_setup_margin $routed_setup_margin
  set balanced_slew_margin 10
  for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $results/5_route.spef
    foreach scene {slow fast} {
      read_spef -corner $scene $results/5_route.spef
    }
    global_route -start_incremental
    lassign [even_clock_leaves $leaf_late_aim $leaf_early_aim $branch_buffer $leaf_delays] changed_nets
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match leaf_delay* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach name $changed_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $reports/leaves_congestion.rpt
    set_thread_count $route_threads
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -verbose 1
    unset_dont_use $hold_cells
    run_hook balanced
    set_dont_use $hold_cells
    set_thread_count $threads
    progress "Leaves, round $round"
  }
}

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "Detailed route: $violations violations"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antennas: $antennas"

# Fill the rows in every threshold voltage, since a gap takes the implant of its neighbours. Fill cells carry no
# metal beside their rails, so they go in after routing.
filler_placement [concat {*}[lmap vt $vt_flavors {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Save the routed lane before extraction, which drops the router's patches
write_db  $results/5_route.odb
write_def $results/5_route.def
progress "Save"

# Report timing on extracted wires, read at each corner
extract_parasitics -ext_model_file $rc_rules
write_spef $results/5_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $results/5_route.spef
}
set routed_figures [report_stage Routed]
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/route_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/route_${scene}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
report_design_area
progress "Extraction"

# Write the figures of the stage
set metrics [open $reports/route_metrics.txt w]
foreach {name value} [concat {*}[lmap {name value} $global_figures {list global_$name $value}] $routed_figures] {
  puts $metrics [format "%s %.1f" $name $value]
}
puts $metrics "global_route_overflow $overflow"
puts $metrics "route_violations $violations"
puts $metrics "antenna_violations $antennas"
close $metrics
