# Clock tree

source flow/settings.tcl
set_thread_count $threads

# Read the placement at the slow and fast corners
read_kit_corners
read_db $results/3_place.odb
read_sdc $sdc_file
set_wire_values
set_routing_layers -signal $signal_layers($level) -clock M4-M6

set block [ord::get_db_block]

# The platform prices clock wires at an average layer. The tree is routed on M5, which has less than half that resistance.
set_wire_rc -clock -layer M5

# Bar the cells that no step may choose, and SLVT buffers
set_dont_use [concat $dont_use_cells $slvt_buffers]
unset_dont_use $sizable_flops
bar_banned_cells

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

# Report insertion delay and skew of the registers, and where the memories' and lanes' clocks arrive. A lane's
# registers see its pin's arrival plus the lane's insertion delay. Insertion counts from the root's input, behind
# the delay of the port's driving cell, which belongs to the parent's tree.
proc report_tree {stage} {
  set figures {}
  set root [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
  foreach scene {slow fast} {
    set port [clock_arrival $root $scene]
    set times {}
    set memories {}
    set lanes {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set ref [get_property $cell ref_name]
      if {$ref eq $::sram_cell} {
        lappend memories $pin
      } elseif {$ref eq "ekf_lane"} {
        lappend lanes $pin
      } elseif {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
        continue
      } else {
        lappend times [expr {[clock_arrival $pin $scene] - $port}]
      }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %s insertion %.1f ps (%.1f to %.1f), %.1f ps from the source, skew %.1f ps over %d registers" \
      $stage $scene $mean $low $high [expr {$mean + $port}] [expr {$high - $low}] [llength $times]]
    lappend figures ${scene}_insertion_ps $mean ${scene}_skew_ps [expr {$high - $low}]
    foreach pin $memories {
      set offset [expr {[clock_arrival $pin $scene] - $port - $mean}]
      puts [format "%s: %s %s %+.1f ps from the registers' mean" $stage $scene [get_full_name $pin] $offset]
    }
    if {$lanes ne ""} {
      set inside [lane_insertion $scene]
      foreach pin $lanes {
        set offset [expr {[clock_arrival $pin $scene] - $port + $inside - $mean}]
        puts [format "%s: %s %s registers %+.1f ps from the registers' mean" $stage $scene [get_full_name $pin] $offset]
        lappend figures ${scene}_[string map {/ _ [ _ ] _ . _} [get_full_name $pin]]_ps $offset
      }
    }
  }
  return $figures
}

# Find the output net of the clock gate above a register's clock pin, through the tree's buffers
proc branch_gate {pin} {
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set ref [get_property [$driver instance] ref_name]
    if {[string match ICG* $ref]} {
      return [get_full_name $net]
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $ref]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
  return ""
}

# Put a tree buffer after each gate whose registers arrive more than a margin ahead of the mean, unless its latest
# register would then pass the latest of all
proc delay_early_branches {scene margin} {
  set branches [dict create]
  set times {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in [list $::sram_cell ekf_lane]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set time [clock_arrival $pin $scene]
    lappend times $time
    set gate [branch_gate $pin]
    if {$gate ne ""} {
      dict lappend branches $gate $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set high [tcl::mathfunc::max {*}$times]
  set count 0
  dict for {net arrivals} $branches {
    set branch_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$branch_mean < $mean - $margin && [tcl::mathfunc::max {*}$arrivals] < $high - $::branch_buffer_delay} {
      insert_buffer -net $net -buffer_cell $::branch_buffer -buffer_name branch_delay$count \
        -net_name branch_delay_net$count
      puts [format "Delayed: %s, %d registers %.1f ps ahead of the mean" $net [llength $arrivals] \
        [expr {$mean - $branch_mean}]]
      incr count
    }
  }
  puts "Delayed: $count branches"
}

# Build the tree from strong LVT buffers, with the level's skew and slew aims. The tree builder's own slew aim is
# 37.5 ps. On the 112 um wide lane, 50 ps took 123 buffers and 206 ps of insertion, and 60 ps took 88 buffers and
# 196 ps.
# The memories stay on their gates' nets. Taken off, the statistics gate keeps no sink, is built as a leaf, and
# clocks both memories 200 ps late; on their nets the tree builder balances them with the registers.
# The eight-lane top gets a designed trunk, with the builder's subtrees below its taps
if {$clock_trunk($level)} {
  source flow/clock_trunk.tcl
} else {
  clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -max_skew $clock_skew_limit($level) -max_slew $clock_slew_aim($level)
}
report_cts -out_file $reports/cts.rpt
run_hook tree

# Time the built tree with the port budgets at the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree Tree
report_stage Tree

# Delay the top's early gated branches. A branch of one buffer under its gate came out 12 to 15 ps ahead of the
# mean, which the tree's own repair left, and with the deep branches late the top's skew was 46 ps.
if {$level_is_top} {
  delay_early_branches slow $branch_delay_margin
  estimate_parasitics -placement
  report_tree Delayed
}

# Repair slew and load, then setup on the failing paths alone
repair_design
repair_timing -setup -setup_margin $setup_margin -few_cells

# Repair hold at both corners
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
report_stage Repaired

# Count SLVT cells against the limit
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
set cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_* && ref_name !~ TAPCELL*"]]
puts [format "Cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} {
  error [format "SLVT holds %.1f%% of the cells" [expr {100.0 * $slvt / $cells}]]
}

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set final_figures [concat [report_stage CTS] [report_tree CTS]]

# Report the worst paths, skew and area
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_${scene}_hold.rpt
}
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 >> $reports/cts_skew.rpt
report_design_area

# Save the tree
write_db  $results/4_cts.odb
write_def $results/4_cts.def

# Write the figures of the stage
set metrics [open $reports/cts_metrics.txt w]
foreach {name value} $final_figures {
  puts $metrics [format "%s %.1f" $name $value]
}
puts $metrics "cells $cells"
puts $metrics "slvt_cells $slvt"
close $metrics
