# Placement

source flow/settings.tcl
source flow/scan_insert.tcl
source flow/spares.tcl
set_thread_count $threads

# Read the floorplan
read_kit
read_db $results/2_floorplan.odb
run_hook design
tee -variable sdc_log [list read_sdc $sdc_file]
set_wire_values
set_routing_layers -signal $signal_layers($level)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bar the cells that placement may not choose
set_dont_use $dont_use_cells
unset_dont_use $sizable_flops
bar_banned_cells

# Fail on a constraint that matches nothing
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_log unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# Fail on a cell without supply
proc check_supplies {} {
  global_connect
  set unpowered 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered > 0} {
    error "$unpowered supply pins are unconnected"
  }
}

# Save the database and the DEF of a step
proc save_step {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}

# Swap in the scan flops, and hold the new ones in their regions
scan_swap
check_supplies
set held 0
foreach region [$block getRegions] {
  incr held [fill_region $region]
}
if {$held > 0} {
  puts "Regions: $held registers held in [llength [$block getRegions]] regions"
}

# Report the scan netlist's utilization
proc utilization {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$::block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}
set scan_utilization [utilization]
puts [format "Scan netlist: %.1f%% of the core" [expr {100 * $scan_utilization}]]
save_step 3_0_place_scan

# Fix the spare groups in place before the placer spreads the design's cells
lassign [spare_plan_$level] spare_points spare_boxes
set spare_area [place_spares $spare_points $spare_boxes]
set core [$block getCoreArea]
set spare_share [expr {$spare_area * $dbu * $dbu / (double([$core dx]) * [$core dy])}]

# Place, buffer and repair without SLVT first
set_dont_use $slvt_cells

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the chains by location
scan_stitch
save_step 3_1_place_gp

# Buffer every port that switches, the stitched scan ports too, and keep those buffers through repair
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
save_step 3_2_place_resized

# Repair setup in LVT and RVT
repair_timing -setup -setup_margin $setup_margin

# Swap the cells of paths that still miss to SLVT. A full repair with SLVT free sizes every cell for slack and
# area, and spends SLVT far from the paths that miss.
unset_dont_use $slvt_cells
set_dont_use [concat $dont_use_cells $slvt_buffers]
unset_dont_use $sizable_flops
bar_banned_cells
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -few_cells
save_step 3_3_place_repaired

# Count the cells by threshold voltage, taps and macros aside
proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}
set counts [vt_counts]
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
puts [format "Cells: %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT holds %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# Legalize
detailed_placement
check_placement -verbose
check_supplies

# Fail on an endpoint without constraint
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "endpoints without constraint"
}

# Fail on a macro that is off the die, off the grid or overlapping
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Report placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
set placed_utilization [utilization]
puts [format "Placed: %.1f%% of the core, %.1f%% without the spares" [expr {100 * $placed_utilization}] \
  [expr {100 * ($placed_utilization - $spare_share)}]]
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]

# Save the placement and the stitched netlist
save_step 3_place
write_verilog $results/placed.v

# Estimate congestion with a global route
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_cells.rpt]
set report [open $reports/congestion.rpt w]
puts $report $route_log
close $report
set usage -1
set overflow -1
if {[regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage horizontal vertical overflow]} {
  puts "Congestion: $usage% of the tracks used, overflow $overflow ($horizontal horizontal, $vertical vertical)"
}

# Write the figures of the stage
set metrics [open $reports/place_metrics.txt w]
puts $metrics [format "wns_ps %.1f" $wns]
puts $metrics [format "tns_ps %.1f" $tns]
puts $metrics [format "scan_utilization %.4f" $scan_utilization]
puts $metrics [format "placed_utilization %.4f" $placed_utilization]
puts $metrics [format "spare_share %.4f" $spare_share]
puts $metrics "cells $cells"
puts $metrics [format "slvt_share %.4f" $slvt_share]
puts $metrics "route_usage_pct $usage"
puts $metrics "route_overflow $overflow"
close $metrics
