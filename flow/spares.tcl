# Spare cells

# Tell whether an interval overlaps any of a list
proc overlaps {x0 x1 intervals} {
  foreach interval $intervals {
    lassign $interval a b
    if {$a < $x1 && $x0 < $b} {
      return 1
    }
  }
  return 0
}

# Note what a spare group may not cover: placed cells, macros with their halo and blockages. A group may stand in a
# register region, whose registers are placed around it.
proc spare_obstacles {halo} {
  global block dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? round($halo * $dbu) : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # File them by row
  set rows [dict create]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach obstacle $boxes {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < [$box yMax] && [$box yMin] < $y1} {
        lappend taken [list $x0 $x1]
      }
    }
    dict set rows $index [list $row $taken]
    incr index
  }
  return $rows
}

# Find the free slot for a group of this width nearest to a point, searching rows outwards from it
proc spare_slot {rows x y width} {
  global dbu
  set best {}
  set best_distance inf
  dict for {index entry} $rows {
    lassign $entry row taken
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set last_x [expr {[$box xMin] + ([$box xMax] - [$box xMin] - $width) / $site * $site}]
    set first [expr {round(($x - $width / 2.0 - [$box xMin]) / $site) * $site + [$box xMin]}]
    set first [expr {min(max($first, [$box xMin]), $last_x)}]
    foreach step {1 -1} {
      for {set left $first} {$left >= [$box xMin] && $left <= $last_x} {incr left [expr {$step * $site}]} {
        set distance [expr {abs($left + $width / 2.0 - $x) + $dy}]
        if {$distance >= $best_distance} {
          break
        }
        if {![overlaps $left [expr {$left + $width}] $taken]} {
          set best [list $index $left [$box yMin] [$row getOrient]]
          set best_distance $distance
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free row near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  return $best
}

# Make one group in a free slot near a point, its inputs on its tie cells, and fix it there
proc place_spare_group {rows name x y} {
  global block dbu spare_group spare_inputs_per_tie
  set masters {}
  set width 0
  foreach {role cell} $spare_group {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no master $cell"
    }
    lappend masters $role $master
    incr width [$master getWidth]
  }
  set ties [expr {max(1, int(ceil([spare_input_count $masters] / double($spare_inputs_per_tie))))}]
  set tie_master [[ord::get_db] findMaster $::spare_tie]
  incr width [expr {$ties * [$tie_master getWidth]}]

  lassign [spare_slot $rows [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width] index left bottom orient
  set cells {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend cells tie$tie $tie_master
  }
  lappend cells {*}$masters

  # Place the cells side by side
  set insts {}
  set position $left
  foreach {role master} $cells {
    set inst [odb::dbInst_create $block $master ${name}_$role]
    if {$inst eq "NULL"} {
      error "spares: ${name}_$role is taken"
    }
    $inst setOrient $orient
    $inst setLocation $position $bottom
    $inst setPlacementStatus FIRM
    incr position [$master getWidth]
    lappend insts $inst
  }

  # Tie the inputs, a few to each tie cell
  set tie_nets {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    set net [odb::dbNet_create $block ${name}_low$tie]
    [[lindex $insts $tie] findITerm [spare_output $tie_master]] connect $net
    lappend tie_nets $net
  }
  set count 0
  foreach inst [lrange $insts $ties end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect [lindex $tie_nets [expr {$count / $spare_inputs_per_tie}]]
        incr count
      }
    }
  }

  # Keep repair and sizing off the group. The flop stays free, since the tree builder stops on a flop it may not
  # touch.
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Take the slot out of the free room
  lassign [dict get $rows $index] row taken
  lappend taken [list $left [expr {$left + $width}]]
  dict set rows $index [list $row $taken]
  set height [[[lindex $insts 0] getMaster] getHeight]
  return [list $rows [expr {($left + $width / 2.0) / $dbu}] [expr {($bottom + $height / 2.0) / $dbu}]]
}

# Count the signal inputs of the group's gates
proc spare_input_count {masters} {
  set count 0
  foreach {role master} $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr count
      }
    }
  }
  return $count
}

# Name the output pin of a tie cell
proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

# Spread a grid of points over a box, as few as keep every point of the box within reach of one of them
proc spare_grid {x0 y0 x1 y1 reach} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 200} {incr columns} {
    set half_x [expr {$width / (2.0 * $columns)}]
    if {$half_x >= $reach} {
      continue
    }
    set rows_needed [expr {max(1, int(ceil($height / (2.0 * ($reach - $half_x)))))}]
    set count [expr {$columns * $rows_needed}]
    if {$best eq "" || $count < [lindex $best 0]} {
      set best [list $count $columns $rows_needed]
    }
  }
  lassign $best count columns rows_needed
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows_needed} {incr j} {
      lappend points [expr {$x0 + ($i + 0.5) * $width / $columns}] [expr {$y0 + ($j + 0.5) * $height / $rows_needed}]
    }
  }
  return $points
}

# Measure the farthest point of the boxes from its nearest group, in routing distance, on a fine grid
proc spare_reach {boxes centres step} {
  set worst 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x [expr {$x0 + $step / 2.0}]} {$x < $x1} {set x [expr {$x + $step}]} {
      for {set y [expr {$y0 + $step / 2.0}]} {$y < $y1} {set y [expr {$y + $step}]} {
        set nearest inf
        foreach {cx cy} $centres {
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        set worst [expr {max($worst, $nearest)}]
      }
    }
  }
  return $worst
}

# Place groups at the given points, report them, and fail where a box is left out of reach
proc place_spares {points boxes} {
  global block dbu spare_prefix spare_reach_limit
  set rows [spare_obstacles $::macro_halo]
  set centres {}
  set index 0
  foreach {x y} $points {
    lassign [place_spare_group $rows [format %s%d $spare_prefix $index] $x $y] rows cx cy
    lappend centres $cx $cy
    incr index
  }
  global_connect

  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
      incr cells
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  set worst [spare_reach $boxes $centres 1.0]
  puts [format "Spares: %d groups, %d cells, %.1f um2, farthest point %.1f um from a group (limit %.1f um)" \
    $index $cells $area $worst $spare_reach_limit]
  set report [open $::reports/spares.txt w]
  puts $report [format "groups %d\ncells %d\narea_um2 %.2f\nreach_um %.2f" $index $cells $area $worst]
  foreach {cx cy} $centres {
    puts $report [format "group %.2f %.2f" $cx $cy]
  }
  close $report
  if {$worst > $spare_reach_limit} {
    error [format "spares: a point lies %.1f um from the nearest group, over %.1f um" $worst $spare_reach_limit]
  }
  return $area
}

# Boxes in um of the core where logic may go: the core less macros with their halo
proc logic_boxes {} {
  global block dbu
  set core [$block getCoreArea]
  set boxes [list [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cut [list [expr {[$box xMin] / double($dbu) - $::macro_halo}] [expr {[$box yMin] / double($dbu) - $::macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $::macro_halo}] [expr {[$box yMax] / double($dbu) + $::macro_halo}]]
    set boxes [subtract_box $boxes $cut]
  }
  return $boxes
}

# Cut one box out of a list of boxes
proc subtract_box {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx1 <= $x0 || $x1 <= $cx0 || $cy1 <= $y0 || $y1 <= $cy0} {
      lappend result $box
      continue
    }
    if {$cy0 > $y0} { lappend result [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend result [list $x0 $cy1 $x1 $y1] }
    set my0 [expr {max($y0, $cy0)}]
    set my1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend result [list $x0 $my0 $cx0 $my1] }
    if {$cx1 < $x1} { lappend result [list $cx1 $my0 $x1 $my1] }
  }
  return $result
}

# Signal pins' middle of a macro, in um
proc pin_middle {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count / $::dbu}]
}

# Lane: a grid over the core, and a group in front of each memory's pins. The slot search puts it past the
# memory's keep-out.
proc spare_plan_ekf_lane {} {
  global block dbu spare_reach_limit
  set core [$block getCoreArea]
  set points [spare_grid [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $::spare_reach_aim]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set reach [expr {$::macro_halo + 1.0}]
    if {[pin_middle $inst] > ($x0 + $x1) / 2} {
      lappend points [expr {$x1 + $reach}] $y
    } else {
      lappend points [expr {$x0 - $reach}] $y
    }
  }
  return [list $points [logic_boxes]]
}

# Top: grids over the spine above the lanes, the band below them and the central region between the halves. The
# channels beside the lanes hold only wires, repeaters and clock buffers.
proc spare_plan_ekf_tracker {} {
  global block dbu spare_reach_limit
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]

  # Find the lanes' row and the widest gap between them
  set spans {}
  set ly0 inf
  set ly1 -inf
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set ly0 [expr {min($ly0, [$box yMin] / double($dbu))}]
    set ly1 [expr {max($ly1, [$box yMax] / double($dbu))}]
  }
  set spans [lsort -real -index 0 $spans]
  set gap {0 0}
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list [lindex $left 1] [lindex $right 0]]
    }
  }

  # Take the channels' blockages off the central region
  lassign $gap gx0 gx1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set bx0 [expr {[$box xMin] / double($dbu)}]
    set bx1 [expr {[$box xMax] / double($dbu)}]
    if {abs($bx0 - $gx0) < 0.01} {
      set gx0 $bx1
    } elseif {abs($bx1 - $gx1) < 0.01} {
      set gx1 $bx0
    }
  }

  set halo $::lane_halo
  set boxes [list [list $cx0 [expr {$ly1 + $halo}] $cx1 $cy1] [list $cx0 $cy0 $cx1 [expr {$ly0 - $halo}]] \
    [list $gx0 $ly0 $gx1 $ly1]]
  set points {}
  foreach box $boxes {
    lappend points {*}[spare_grid {*}$box $::spare_reach_aim]
  }
  return [list $points $boxes]
}

# The eight-lane top takes the top's plan
proc spare_plan_ekf_tracker8 {} {
  return [spare_plan_ekf_tracker]
}
