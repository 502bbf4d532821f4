# Clock trunk of the eight-lane top

# The trunk runs along the spine just above the lanes. From a root buffer at the clock pin it rises to a centre
# point, splits into a west and an east half, each half into two pairs of lanes, and each pair into one tap per lane,
# so every lane's clock pin sits behind the same buffers and the same lengths of wire. A second branch from the root
# feeds the top's own registers and clock gates, whose tree the tree builder makes.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Find the lanes, west to east
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ekf_lane"} {
    lappend lanes [list [expr {[[$inst getBBox] xMin] / double($dbu)}] $inst]
  }
}
set lanes [lmap item [lsort -real -index 0 $lanes] {lindex $item 1}]
set lane_count [llength $lanes]
set half [expr {$lane_count / 2}]
if {$lane_count != 2 * $half || $half % 2} {
  error "the trunk needs two halves of an even number of lanes, not $lane_count lanes"
}

# Put each lane's tap in the spine, straight above its clock pin
set tap_x {}
set section_x1 {}
foreach inst $lanes {
  set box [$inst getBBox]
  set pin [lindex [$inst findITerm clk] 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  lappend tap_x [expr {$pin_x / double($dbu)}]
  set lane_x1 [expr {[$box xMax] / double($dbu)}]
  lappend section_x1 [expr {$lane_x1 + $channel_width / 2}]
}
set lane_top [expr {[[[lindex $lanes 0] getBBox] yMax] / double($dbu)}]
set trunk_y [expr {$lane_top + $clock_trunk_rise}]

# Set the branch points halfway between the taps that they feed, and the centre halfway between the halves
proc midpoint {values first last} {
  return [expr {([lindex $values $first] + [lindex $values $last]) / 2.0}]
}
set west_x [midpoint $tap_x [expr {$half / 2 - 1}] [expr {$half / 2}]]
set east_x [midpoint $tap_x [expr {$half + $half / 2 - 1}] [expr {$half + $half / 2}]]
set centre_x [expr {($west_x + $east_x) / 2}]
puts [format "Trunk: %d lane taps %.1f um above the lanes, centre at %.1f um, halves at %.1f and %.1f um" \
  $lane_count $clock_trunk_rise $centre_x $west_x $east_x]

# Sort the clock's sinks: each lane's clock pin, and the top's own registers and gates
set root_net [get_nets clk]
set section_pins [dict create]
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  set index [lsearch -exact $lanes [[sta::sta_to_db_pin $pin] getInst]]
  dict lappend section_pins [expr {$index < 0 ? "top" : $index}] $pin
}

# Insert a trunk buffer at a point, driving the named sections from a net, and return it
set trunk_count 0
proc trunk_buffer {name net sections x y cell} {
  global section_pins
  set pins {}
  foreach section $sections {
    if {[dict exists $section_pins $section]} {
      lappend pins {*}[dict get $section_pins $section]
    }
  }
  if {![llength $pins]} {
    error "trunk buffer $name has no sink"
  }
  return [insert_trunk_cell $name $net $pins $x $y $cell]
}

# Insert one buffer that drives some pins of a net. The tool numbers the names that it is given, so the buffer is
# found again by its name's stem.
proc insert_trunk_cell {name net pins x y cell} {
  insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location [list $x $y] \
    -buffer_name trunk_$name -net_name trunk_${name}_net
  incr ::trunk_count
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^trunk_${name}\\d*\$" [$inst getName]]} {
      fix_on_row $inst $x $y
      return $inst
    }
  }
  error "trunk buffer $name was not made"
}

# Fix a trunk cell on the site and row at a point, clear of fixed cells. Legalized with the rest, the buffers moved
# up to 22 um from their points in the crowded spine and the two pairs of one half came 37 ps apart; fixed, they
# stay, and the final legalization moves the design's cells around them.
set fixed_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc fix_on_row {inst x y} {
  global dbu fixed_boxes clock_trunk_clearance
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$point_y < [$box yMin] || $point_y >= [$box yMax] || $point_x < [$box xMin] || $point_x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set clearance [expr {$clock_trunk_clearance * $site}]
    set column [expr {[$box xMin] + round(($point_x - [$box xMin]) / double($site)) * $site}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24 28 -28 32 -32 40 -40} {
      set x0 [expr {$column + $shift * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $fixed_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 < [$box yMax] && $oy1 > [$box yMin] && $ox0 < $x1 + $clearance && $ox1 > $x0 - $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 [$box yMin]
        $inst setPlacementStatus FIRM
        lappend fixed_boxes [list $x0 [$box yMin] $x1 [$box yMax]]
        return
      }
    }
    error "no free site for [$inst getName] near $x $y"
  }
  error "no row under [$inst getName] at $x $y"
}

# Net that a trunk buffer drives
proc trunk_net {inst} {
  return [[[$inst findITerm Y] getNet] getName]
}

# Repeat the wire from a point to a trunk buffer, up first and then along the strip, with a repeater every spacing.
# Both halves, every pair and every tap have wires of equal length, so they get equal repeaters.
proc repeat_wire {name net x0 y0 buffer} {
  global dbu clock_trunk_spacing clock_trunk_cells
  set x1 [expr {[[$buffer getBBox] xMin] / double($dbu)}]
  set y1 [expr {[[$buffer getBBox] yMin] / double($dbu)}]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $clock_trunk_spacing)) - 1}]
  set load [$buffer findITerm A]
  for {set step $count} {$step > 0} {incr step -1} {
    set along [expr {$length * $step / ($count + 1)}]
    if {$along <= $rise} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
    } else {
      set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
    }
    set repeater [insert_trunk_cell ${name}_repeat$step $net [get_pins [[$load getInst] getName]/A] {*}$point \
      $clock_trunk_cells(repeater)]
    set load [$repeater findITerm A]
  }
  return $count
}

# Build the trunk from the clock pin up: the root, the top's branch, and the lanes' centre, halves, pairs and taps
set port_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu) + $clock_trunk_rise}]
set lane_sections [lsearch -all -inline -not -exact [dict keys $section_pins] top]
set root [trunk_buffer root $root_net [dict keys $section_pins] $port_x $port_y $clock_trunk_cells(root)]
set top_buffer [trunk_buffer top [trunk_net $root] top $port_x [expr {$lane_top - $clock_trunk_rise}] \
  $clock_trunk_cells(root)]
set centre [trunk_buffer centre [trunk_net $root] $lane_sections $centre_x $trunk_y $clock_trunk_cells(branch)]
set repeaters [repeat_wire centre [trunk_net $root] $port_x $port_y $centre]
foreach side {west east} first [list 0 $half] side_x [list $west_x $east_x] {
  set side_sections {}
  for {set index $first} {$index < $first + $half} {incr index} {
    lappend side_sections $index
  }
  set side_buffer [trunk_buffer $side [trunk_net $centre] $side_sections $side_x $trunk_y $clock_trunk_cells(branch)]
  incr repeaters [repeat_wire $side [trunk_net $centre] $centre_x $trunk_y $side_buffer]
  for {set pair 0} {$pair < $half / 2} {incr pair} {
    set left [expr {$first + 2 * $pair}]
    set pair_x [midpoint $tap_x $left [expr {$left + 1}]]
    set pair_buffer [trunk_buffer ${side}_pair$pair [trunk_net $side_buffer] [list $left [expr {$left + 1}]] \
      $pair_x $trunk_y $clock_trunk_cells(branch)]
    incr repeaters [repeat_wire ${side}_pair$pair [trunk_net $side_buffer] $side_x $trunk_y $pair_buffer]
    foreach index [list $left [expr {$left + 1}]] {
      set tap [trunk_buffer lane$index [trunk_net $pair_buffer] $index [lindex $tap_x $index] $trunk_y \
        $clock_trunk_cells(tap)]
      incr repeaters [repeat_wire lane$index [trunk_net $pair_buffer] $pair_x $trunk_y $tap]
    }
  }
}
puts "Trunk: $trunk_count buffers, $repeaters of them repeaters"

# Build the top's own tree, the branches behind every clock gate first and then the rest, which balances each gate
# by the time behind it. Built in one pass, the gated branches came out up to 300 ps ahead of the rest.
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}
foreach nets [list $gated [list [trunk_net $top_buffer]]] {
  clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -clk_nets $nets -max_skew $clock_skew_limit($level) -max_slew $clock_slew_aim($level)
}

# Mean clock arrival at a sample of the top's registers, and the mean offset of the lanes' registers from it
proc trunk_offsets {scene} {
  set times {}
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set ref [get_property [$pin instance] ref_name]
    if {$ref eq "ekf_lane" || [string match ICG* $ref] || [incr count] % 16} {
      continue
    }
    lappend times [clock_arrival $pin $scene]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  foreach index [lsearch -all -inline -not -exact [dict keys $::section_pins] top] {
    set pin [dict get $::section_pins $index]
    lappend offsets [expr {[clock_arrival $pin $scene] + [lane_insertion $scene] - $mean}]
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# Delay the earlier of the two branches at the root, a buffer at a time, until the lanes' registers sit at the top's
# mean, halfway between the slow and the fast corner. The trunk's long wires scale less between the corners than the
# top's tree of cells, so the lanes come later at the fast corner than at the slow one.
set_propagated_clock [all_clocks]
for {set step 0} {$step < $clock_trunk_balance_steps} {incr step} {
  estimate_parasitics -placement
  set slow [trunk_offsets slow]
  set fast [trunk_offsets fast]
  set offset [expr {($slow + $fast) / 2}]
  puts [format "Trunk: lanes' registers %+.1f ps from the top's mean at the slow corner, %+.1f ps at the fast one" \
    $slow $fast]
  if {abs($offset) <= $clock_trunk_balance_margin} {
    break
  }
  set later [expr {$offset > 0 ? $top_buffer : $centre}]
  set point [list [expr {[[$later getBBox] xMin] / double($dbu)}] \
    [expr {[[$later getBBox] yMin] / double($dbu) - ($step + 1) * $row_height}]]
  insert_trunk_cell balance$step [trunk_net $root] [get_pins [$later getName]/A] {*}$point \
    $clock_trunk_cells(delay)
}
if {abs($offset) > $clock_trunk_balance_margin} {
  error [format "the trunk leaves the lanes' registers %+.1f ps from the top's mean" $offset]
}

# Keep the trunk as built, so that the tree's later evening out works on the top's own branches
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match trunk_* [$inst getName]] && $inst ni [list $root $top_buffer]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
