# Kit update ECO

source flow/settings.tcl
set_thread_count $threads

# Read the closed level at the slow and fast corners, with the updated kit's layer values. At the top the lane's
# views are its ECO views, which LANE_RESULTS names.
set closed_results [env_or CLOSED_RESULTS build/$level]
read_kit_corners
read_db $closed_results/5_route.odb
run_hook design
run_hook eco
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source [env_or KIT_RC_SCRIPT build/kit/setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers($level) -clock M4-M6

# Bar the cells that the kit update bans as well as those that no step may choose
source [env_or KIT_DONT_USE build/kit/dont_use.tcl]
puts "Banned: [llength $kit_banned_cells] cells in the kit"
set_dont_use [concat $dont_use_cells $slvt_buffers]
unset_dont_use $sizable_flops
set_dont_use $kit_banned_cells

# Time the closed level on wires extracted with the updated rules
set kit_rc_rules [env_or KIT_RC_RULES build/kit/rcx_patterns.rules]
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $results/closed.spef
foreach scene {slow fast} {
  read_spef -corner $scene $results/closed.spef
}
set before_figures [report_stage Before]

# Note where every cell stands and what every net joins, to find later what the ECO has changed. Cells that differ
# only in threshold voltage have the same layout, so a net keeps its wires across such a swap.
set block [ord::get_db_block]
set vt_suffix "_ASAP7_75t_([join $vt_flavors |])\$"

proc cell_state {inst} {
  set master [$inst getMaster]
  return [list [$master getName] [$master getWidth] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [regsub $::vt_suffix [[$inst getMaster] getName] {}] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc pin_boxes {} {
  set boxes {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $boxes]
}

proc outline {} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

remove_fillers
set closed_cells [dict create]
foreach inst [$block getInsts] {
  dict set closed_cells [$inst getName] [cell_state $inst]
}
set closed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set closed_nets [$net getName] [net_pins $net]
  }
}
set closed_pins [pin_boxes]
set closed_outline [outline]

# Signature of a library cell's function: each output's truth table over the inputs in name order, or the Liberty
# function itself where it names an internal state or is missing
proc evaluate {function values} {
  set mapping {}
  foreach name [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]] {
    lappend mapping $name [dict get $values $name]
  }
  return [expr [string map {* " && " + " || " ^ " ^ "} [string map $mapping $function]]]
}

proc input_pins {cell} {
  return [lsort [lmap pin [get_lib_pins -of_objects $cell -filter "direction == input"] {get_property $pin name}]]
}

proc output_functions {cell} {
  set functions {}
  foreach pin [get_lib_pins -of_objects $cell -filter "direction == output"] {
    lappend functions [get_property $pin name] [get_property $pin function]
  }
  return $functions
}

proc truth_table {function inputs} {
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set values {}
    set bit 0
    foreach input $inputs {
      dict set values $input [expr {($row >> $bit) & 1}]
      incr bit
    }
    append table [evaluate $function $values]
  }
  return $table
}

set functions {}
proc cell_function {cell} {
  set name [get_property $cell name]
  if {[dict exists $::functions $name]} {
    return [dict get $::functions $name]
  }
  set inputs [input_pins $cell]
  set signature [list [get_property $cell is_sequential] $inputs]
  foreach {output function} [output_functions $cell] {
    set internal [expr {$function eq ""}]
    foreach token [regexp -all -inline {[A-Za-z_]\w*} $function] {
      if {$token ni $inputs} {
        set internal 1
      }
    }
    if {$internal} {
      lappend signature $output $function
    } else {
      lappend signature $output [truth_table $function $inputs]
    }
  }
  dict set ::functions $name $signature
  return $signature
}

# Library cells with a layout, fillers and taps aside, each once, and those that no step bars
set library_cells {}
foreach cell [get_lib_cells */*_ASAP7_75t_*] {
  set name [get_property $cell name]
  if {![dict exists $library_cells $name] && [[ord::get_db] findMaster $name] ne "NULL" \
      && ![string match FILLER* $name] && ![string match TAP* $name]} {
    dict set library_cells $name $cell
  }
}
set allowed_cells [dict filter $library_cells script {name cell} {expr {![get_property $cell dont_use]}}]

# Count the banned cells of the closed level
set banned_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit_banned_cells} {
    lappend banned_insts $inst
  }
}
puts "Banned: [llength $banned_insts] instances in the closed level"

# Start a session of edits whose routes the global router updates at its end
set_global_routing_layer_adjustment $signal_layers($level) 0.25
global_route -start_incremental

# Worst setup slack at a cell's outputs, where any path is timed
proc output_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  return $slack
}

# Swap each banned cell for a cell of the same function and pins: its twin in another threshold voltage, which any
# step may keep where the kit allows it, or a larger allowed drive in its own. The twin keeps the footprint and wires,
# so it is taken where the outputs keep the setup margin. Elsewhere the larger drive is tried as well, and the one
# with more slack is kept.
set swaps {}
set split_insts {}
set replaced {}
foreach inst $banned_insts {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $swaps $name]} {
    set function [cell_function [dict get $library_cells $name]]
    set area [get_property [dict get $library_cells $name] area]
    regexp $vt_suffix $name -> vt
    set twin {}
    set twin_vt {}
    set larger {}
    set larger_area 0
    dict for {candidate cell} $library_cells {
      if {$candidate in $kit_banned_cells || [cell_function $cell] ne $function} {
        continue
      }
      regexp $vt_suffix $candidate -> other_vt
      if {$other_vt ne $vt && [regsub $vt_suffix $candidate {}] eq [regsub $vt_suffix $name {}]} {
        if {$twin eq "" || [lsearch $vt_flavors $other_vt] < [lsearch $vt_flavors $twin_vt]} {
          set twin [[ord::get_db] findMaster $candidate]
          set twin_vt $other_vt
        }
      } elseif {$other_vt eq $vt && [dict exists $allowed_cells $candidate] && [get_property $cell area] >= $area \
                && ($larger eq "" || [get_property $cell area] < $larger_area)} {
        set larger [[ord::get_db] findMaster $candidate]
        set larger_area [get_property $cell area]
      }
    }
    dict set swaps $name [list $twin $larger]
  }
  lassign [dict get $swaps $name] twin larger
  if {$twin eq "" && $larger eq ""} {
    lappend split_insts $inst
    continue
  }
  if {$twin ne ""} {
    $inst swapMaster $twin
    set slack [output_slack $inst]
    if {$slack >= $setup_margin || $larger eq ""} {
      dict incr replaced "another threshold voltage"
      continue
    }
    $inst swapMaster $larger
    if {[output_slack $inst] < $slack} {
      $inst swapMaster $twin
      dict incr replaced "another threshold voltage"
      continue
    }
  } else {
    $inst swapMaster $larger
  }
  dict incr replaced "next drive"
}
progress Swap

# Pair the pins of a banned cell with those of two cells whose chain has its function: the first takes some of its
# inputs, the second the first's output and the rest. The pairing that keeps the most pin names is taken.
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

proc chain_plan {cell first second} {
  set inputs [input_pins $cell]
  set target [truth_table [lindex [output_functions $cell] 1] $inputs]
  set first_inputs [input_pins $first]
  set second_inputs [input_pins $second]
  lassign [output_functions $first] first_output first_function
  set second_function [lindex [output_functions $second] 1]
  if {[llength $first_inputs] + [llength $second_inputs] - 1 != [llength $inputs]} {
    return {}
  }
  set best {}
  set best_score -1
  foreach order [permutations $inputs] {
    set first_pins {}
    foreach pin $first_inputs source [lrange $order 0 [llength $first_inputs]-1] {
      lappend first_pins $pin $source
    }
    foreach link $second_inputs {
      set second_pins {}
      foreach pin [lsearch -all -inline -exact -not $second_inputs $link] source [lrange $order [llength $first_inputs] end] {
        lappend second_pins $pin $source
      }
      set table {}
      for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
        set values {}
        set bit 0
        foreach input $inputs {
          dict set values $input [expr {($row >> $bit) & 1}]
          incr bit
        }
        set first_values {}
        foreach {pin source} $first_pins {
          dict set first_values $pin [dict get $values $source]
        }
        set second_values [dict create $link [evaluate $first_function $first_values]]
        foreach {pin source} $second_pins {
          dict set second_values $pin [dict get $values $source]
        }
        append table [evaluate $second_function $second_values]
      }
      if {$table ne $target} {
        continue
      }
      set score 0
      foreach {pin source} $first_pins {
        incr score [expr {$pin eq $source}]
      }
      if {$score > $best_score} {
        set best [list $first_pins $second_pins $link $first_output]
        set best_score $score
      }
    }
  }
  return $best
}

# Smallest allowed cell of a function, in the given threshold voltage if it has one
proc smallest_cell {stem vt} {
  foreach flavor [concat [list $vt] [lsearch -all -inline -exact -not $::vt_flavors $vt]] {
    set best {}
    foreach cell [dict values $::allowed_cells] {
      if {[string match ${stem}x*_ASAP7_75t_$flavor [get_property $cell name]] \
          && ($best eq "" || [get_property $cell area] < [get_property $best area])} {
        set best $cell
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no allowed cell of $stem"
}

# Put two cells in the place of one: the first under its name and where it stood, the second beside it on its
# output net, so that the nets keep their names
proc split_cell {inst first second plan index} {
  lassign $plan first_pins second_pins link first_output
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set first_master [[ord::get_db] findMaster [get_property $first name]]
  set second_master [[ord::get_db] findMaster [get_property $second name]]
  set link_net [odb::dbNet_create $::block eco_net$index]
  set head [odb::dbInst_create $::block $first_master $name]
  set tail [odb::dbInst_create $::block $second_master eco_split$index]
  if {$link_net eq "NULL" || $head eq "NULL" || $tail eq "NULL"} {
    error "can't split $name: eco_net$index or eco_split$index is taken"
  }
  foreach {pin source} $first_pins {
    [$head findITerm $pin] connect [dict get $nets $source]
  }
  [$head findITerm $first_output] connect $link_net
  [$tail findITerm $link] connect $link_net
  foreach {pin source} $second_pins {
    [$tail findITerm $pin] connect [dict get $nets $source]
  }
  [$tail findITerm [lindex [output_functions $second] 0]] connect $output

  foreach {cell left} [list $head $x $tail [expr {$x + [$first_master getWidth]}]] {
    $cell setOrient $orient
    $cell setLocation $left $y
    $cell setPlacementStatus PLACED
  }
}

# Split each banned cell that has no allowed twin, in its own threshold voltage where the kit allows it. Every
# chain's function is checked against the banned cell's Liberty function before the cell is split.
set chains {
  AOI22 {AO22 INV}  AOI211 {AO211 INV}  AOI31 {AO31 INV}
  OAI22 {OA22 INV}  OAI211 {OA211 INV}  OAI31 {OA31 INV}
  A2O1A1I {AO21 NAND2}  O2A1O1I {OA21 NOR2}
}
set plans {}
set index 0
foreach inst $split_insts {
  set name [[$inst getMaster] getName]
  if {![dict exists $plans $name]} {
    if {![regexp {^(.+?)x(p?\d)} $name -> stem] || ![dict exists $chains $stem]} {
      error "no replacement for the banned cell $name"
    }
    regexp $vt_suffix $name -> vt
    lassign [dict get $chains $stem] first_stem second_stem
    set first [smallest_cell $first_stem $vt]
    set second [smallest_cell $second_stem $vt]
    set plan [chain_plan [dict get $library_cells $name] $first $second]
    if {$plan eq ""} {
      error "[get_property $first name] and [get_property $second name] don't give the function of $name"
    }
    dict set plans $name [list $stem $first $second $plan]
    lassign $plan first_pins second_pins link first_output
    puts [format "Replaced: %s by %s (%s) and %s (%s)" $name [get_property $first name] \
      [join [lmap {pin source} $first_pins {string cat $source > $pin}]] [get_property $second name] \
      [join [concat [list $first_output>$link] [lmap {pin source} $second_pins {string cat $source > $pin}]]]]
  }
  lassign [dict get $plans $name] stem first second plan
  split_cell $inst $first $second $plan [incr index]
  dict incr replaced "$stem split in two"
}
global_connect
foreach class [lsort [dict keys $replaced]] {
  puts "Replaced: [dict get $replaced $class] cells by $class"
}

# Legalize the new and resized cells alone. Every other cell is held where it stood, and put back there first if
# a repair has shifted it to make room.
proc legalize_changed_cells {} {
  set held {}
  set returned 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::closed_cells $name]} {
      continue
    }
    set closed [dict get $::closed_cells $name]
    set state [cell_state $inst]
    if {[lindex $state 1] != [lindex $closed 1]} {
      continue
    }
    if {[lrange $state 2 4] ne [lrange $closed 2 4]} {
      $inst setOrient [lindex $closed 4]
      $inst setLocation {*}[lrange $closed 2 3]
      incr returned
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "Held: [llength $held] cells in place while legalizing, $returned of them put back"
}

# Take the wires off each net whose pins have changed or moved since it was last routed, so that the router wires
# it anew
set last_routed_nets $closed_nets
proc clear_changed_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::last_routed_nets $name] || [dict get $::last_routed_nets $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "Cleared: wires of $count changed nets"
}

legalize_changed_cells
clear_changed_wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
set replaced_figures [report_stage Replaced]
progress Replace

# Repair slew, load, setup and hold to the given margins in a session of edits. Cells that the repair shifts to make
# room are put back, which costs some of its gain.
proc repair_round {setup_aim hold_aim} {
  global_route -start_incremental
  repair_design
  if {[worst_slack -max] < $setup_aim} {
    repair_timing -setup -setup_margin $setup_aim -skip_size_down
  }
  if {[worst_slack -min] < $hold_aim} {
    repair_timing -hold -hold_margin $hold_aim
  }
  legalize_changed_cells
  clear_changed_wires
  global_route -end_incremental -congestion_report_file $::reports/eco_congestion_repaired.rpt
}

# Repair on the global routes to the routing stage's margins, again while short
for {set round 1} {$round <= 3} {incr round} {
  repair_round $setup_margin $hold_margin
  estimate_parasitics -global_routing
  set repaired_figures [report_stage "Repaired, round $round"]
  if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin} {
    break
  }
}
progress Repair

# Route the changed nets in detail, repair antennas with jumpers and route again, a few rounds at most
lassign [split $signal_layers($level) -] bottom_layer top_layer
proc route_changed_nets {} {
  set_thread_count $::route_threads
  set route_args [list -output_drc $::reports/eco_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer]
  detailed_route {*}$route_args -verbose 1
  set ::antennas [check_antennas -report_file $::reports/eco_antenna.rpt]
  for {set round 0} {$::antennas > 0 && $round < 3} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args -verbose 1
    set ::antennas [check_antennas -report_file $::reports/eco_antenna.rpt]
  }
  set_thread_count $::threads
  set ::last_routed_nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::last_routed_nets [$net getName] [net_pins $net]
    }
  }
}

# Time the routed level on wires extracted with the updated rules
proc extract_and_time {stage} {
  extract_parasitics -ext_model_file $::kit_rc_rules
  write_spef $::results/5_route.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::results/5_route.spef
  }
  return [report_stage $stage]
}

route_changed_nets
progress "Detailed route"
set routed_figures [extract_and_time Routed]

# Repair on the extracted wires where the routes left less than the routed design's margins, and route again
for {set round 1} {$round <= 2 && ([worst_slack -max] < $routed_setup_margin || [worst_slack -min] < $routed_hold_margin)} \
    {incr round} {
  repair_round $routed_setup_margin $routed_hold_margin
  route_changed_nets
  progress "Detailed route"
  set routed_figures [extract_and_time "Routed, round $round"]
}

# Count what the router left
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "Detailed route: $violations violations"
puts "Antennas: $antennas"

# Fill the rows again in every threshold voltage
filler_placement [concat {*}[lmap vt $vt_flavors {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Check that no banned cell is left and that the outline, pins, macros and every unchanged cell stand as closed
set left 0
foreach inst [$block getInsts] {
  incr left [expr {[[$inst getMaster] getName] in $kit_banned_cells}]
}
if {$left > 0} {
  error "$left banned cells are left"
}
if {[outline] ne $closed_outline || [pin_boxes] ne $closed_pins} {
  error "the outline or the pins have changed"
}
set added {}
set resized {}
set moved {}
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  dict set current $name 1
  if {![dict exists $closed_cells $name]} {
    lappend added "$name $master"
    continue
  }
  set closed [dict get $closed_cells $name]
  set state [cell_state $inst]
  if {[lindex $closed 5] ne "PLACED" && $state ne $closed} {
    error "the [lindex $closed 5] cell $name has changed"
  }
  if {[lindex $state 0] ne [lindex $closed 0]} {
    lappend resized "$name [lindex $closed 0] $master"
  } elseif {[lrange $state 2 4] ne [lrange $closed 2 4]} {
    lappend moved "$name $master"
  }
}
set removed {}
foreach name [dict keys $closed_cells] {
  if {![dict exists $current $name]} {
    lappend removed "$name [lindex [dict get $closed_cells $name] 0]"
  }
}
puts "Cells: [llength $added] added, [llength $removed] removed, [llength $resized] swapped or resized"
if {[llength $moved] > 0} {
  error "[llength $moved] cells that the ECO did not change have moved, [lindex $moved 0] first"
}

# List the changed cells for the sign-off's frozen check
set changes [open $reports/eco_changes.txt w]
foreach {kind lines} [list added $added removed $removed resized $resized] {
  foreach line $lines {
    puts $changes "$kind $line"
  }
}
close $changes

# Count SLVT cells against the limit
set slvt [llength [get_cells -filter "ref_name =~ $slvt_cells && ref_name !~ FILLER*"]]
set cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_* && ref_name !~ TAPCELL* && ref_name !~ FILLER*"]]
puts [format "Cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} {
  error [format "SLVT holds %.1f%% of the cells" [expr {100.0 * $slvt / $cells}]]
}

# Save the ECO level
write_db  $results/5_route.odb
write_def $results/5_route.def
progress Save

# Report timing on wires extracted with the updated rules, read at each corner
set after_figures [extract_and_time After]
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_${scene}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
report_design_area
progress ECO

# Write the figures of the stage
set metrics [open $reports/eco_metrics.txt w]
foreach {stage figures} [list before $before_figures replaced $replaced_figures repaired $repaired_figures \
    routed $routed_figures after $after_figures] {
  foreach {name value} $figures {
    puts $metrics [format "%s_%s %.1f" $stage $name $value]
  }
}
puts $metrics "banned_cells [llength $banned_insts]"
foreach class [lsort [dict keys $replaced]] {
  puts $metrics "replaced_[string map {{ } _} $class] [dict get $replaced $class]"
}
puts $metrics "cells_added [llength $added]"
puts $metrics "cells_removed [llength $removed]"
puts $metrics "cells_resized [llength $resized]"
puts $metrics "slvt_cells $slvt"
puts $metrics "route_violations $violations"
puts $metrics "antenna_violations $antennas"
puts $metrics "run_time_s [expr {[clock seconds] - $start}]"
close $metrics
