# Top floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the synthesized top and the lane views
read_kit
read_verilog $netlist
link_design $level
read_sdc $sdc_file
set_wire_values

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Read a lane's index from its name
proc lane_index {inst} {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "lane [$inst getName] has no index"
  }
  return $index
}

# Find the tracker's path in the netlist, which a wrapper adds in front of every name
set prefix ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ekf_lane"} {
    regexp {^(.*)g_lane} [$inst getName] -> prefix
    break
  }
}
set central_pattern "^[string map {. \\.} $prefix]($central_units)\[./\]"

# Find the lanes, and label the top's registers by unit
set lanes {}
set label [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "ekf_lane"} {
    lappend lanes [list [lane_index $inst] $inst]
  } elseif {[regexp $central_pattern $name]} {
    dict set label $name central
  } elseif {[$master isSequential]} {
    dict set label $name other
  } else {
    lappend pending $inst
  }
}

# Give each gate the unit of a register that it feeds, the central units first
while {[llength $pending]} {
  set left {}
  foreach inst $pending {
    set found ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {[dict exists $label $load_name] && $found ne "central"} {
          set found [dict get $label $load_name]
        }
      }
    }
    if {$found eq ""} {
      lappend left $inst
    } else {
      dict set label [$inst getName] $found
    }
  }
  if {[llength $left] == [llength $pending]} {
    break
  }
  set pending $left
}

# Sum the top's area with scan flops, and the central units' share
set cell_area 0.0
set central_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area [scan_twin $master]]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $label [$inst getName]] && [dict get $label [$inst getName]] eq "central"} {
    set central_area [expr {$central_area + $area}]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
set lane_count [llength $lanes]
set west_count [expr {$lane_count / 2}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
puts [format "Top netlist: %d lanes of %.3f x %.3f um, %d west of the centre" $lane_count $lane_width $lane_height $west_count]
puts [format "Top area with scan flops: %.1f um2, of which %.1f um2 in the central units" $cell_area $central_area]

# Count the signal pins on one edge of the lane
proc edge_pins {master edge direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} {
      continue
    }
    set at_south [expr {[[$mterm getBBox] yMin] == 0}]
    if {($edge eq "south") == $at_south} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Count the nets that one lane shares with another on an edge
proc shared_nets {lane pins} {
  set shared 0
  foreach pin $pins {
    set net [[$lane findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set lanes_on_net 0
    foreach iterm [$net getITerms] {
      incr lanes_on_net [expr {[[[$iterm getInst] getMaster] getName] eq "ekf_lane"}]
    }
    incr shared [expr {$lanes_on_net > 1}]
  }
  return $shared
}

# Size the south band and the spine from the wires along them at the centre
set tracks_per_um 0.0
foreach name $horizontal_layers {
  set layer [[$db getTech] findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([$layer getPitch])}]
}
set first_lane [lindex $lanes 0]
set sum_bits [llength [lsearch -all [edge_pins $lane_master north OUTPUT] {acc_a11*}]]
set sum_growth [expr {($sum_bits + ceil(log($west_count) / log(2)) + 1) / double($sum_bits)}]
set band_wires [expr {$west_count * [llength [edge_pins $lane_master south OUTPUT]] \
  + [shared_nets $first_lane [edge_pins $lane_master south INPUT]]}]
set spine_wires [expr {[llength [edge_pins $lane_master north OUTPUT]] * $sum_growth \
  + [shared_nets $first_lane [edge_pins $lane_master north INPUT]]}]
set band_height  [snap_up [expr {max($south_band_height, $band_wires / ($tracks_per_um * $track_use))}] $y_grid]
set spine_height_used [snap_up [expr {max($spine_height, $spine_wires / ($tracks_per_um * $track_use))}] $y_grid]
puts [format "South band: %d wires, %.2f um; spine: %.0f wires, %.2f um" $band_wires $band_height $spine_wires $spine_height_used]
if {$band_height > $south_band_limit} {
  error "south band of $band_height um is over $south_band_limit um"
}

# Size the central region from its units, then meet the strip's aspect with a taller spine or a wider centre
set lanes_width   [expr {$lane_count * $lane_width + ($lane_count + 2) * $channel_width}]
set central_least [snap_up [expr {$central_area / ($central_utilization * $lane_height)}] $lane_width_grid]
set central_width $central_least
set die_width     [expr {$lanes_width + $central_width + 2 * $core_margin_x}]
set spine_height_used [snap_up [expr {max($spine_height_used, $die_width / $top_aspect - 2 * $core_margin_y - $band_height - $lane_height)}] $y_grid]
set core_height   [expr {$band_height + $lane_height + $spine_height_used}]
set die_height    [expr {$core_height + 2 * $core_margin_y}]
set central_width [expr {max($central_least, [snap [expr {$top_aspect * $die_height - 2 * $core_margin_x - $lanes_width}] $lane_width_grid])}]
set core_width    [expr {$lanes_width + $central_width}]
set die_width     [expr {$core_width + 2 * $core_margin_x}]
puts [format "Central region: %.3f um wide, %.3f um needed at %.0f%%; spine %.2f um" $central_width $central_least [expr {100 * $central_utilization}] $spine_height_used]
puts [format "Top outline: %.3f x %.3f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# Make the rows
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers($level)

# Place the lanes in one row, the central region between the halves, a channel beside every lane
set lane_y [expr {$core_margin_y + $band_height}]
set lane_top [expr {$lane_y + $lane_height}]
set x [expr {$core_margin_x + $channel_width}]
set lane_x {}
foreach inst $lanes {
  set index [lane_index $inst]
  if {$index == $west_count} {
    set central_x0 $x
    set central_x1 [expr {$x + $central_width}]
    set x [expr {$central_x1 + $channel_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend lane_x $x
  set x [expr {$x + $lane_width + $channel_width}]
}

# Keep logic out of the channels, which hold only wires, repeaters and clock buffers
foreach x $lane_x {
  set x1 [expr {$x + $lane_width}]
  create_blockage -region [list [expr {$x - $channel_width}] $lane_y $x $lane_top] -soft
  if {abs($x1 + $channel_width - $central_x0) < 0.01 || $x == [lindex $lane_x end]} {
    create_blockage -region [list $x1 $lane_y [expr {$x1 + $channel_width}] $lane_top] -soft
  }
}

# Hold the registers of one unit in a box; placement fills the box again after the scan swap
proc hold_registers {name prefix x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  odb::dbStringProperty_create $region registers $prefix
  set count [fill_region $region]
  if {$count == 0} {
    error "no register of $prefix to hold"
  }
  return $count
}

# Put the held units half a lane wide at the quarter points or the centre of the spine or the south band, or
# right under a pin of each lane. The reduction stages stay free, because the placer keeps other cells out of a
# region and their adders would then be pushed away.
set rows(spine) [list $lane_top [expr {$core_margin_y + $core_height}]]
set rows(band)  [list $core_margin_y $lane_y]
set point(west)   [expr {([lindex $lane_x 0] + [lindex $lane_x $west_count-1] + $lane_width) / 2}]
set point(east)   [expr {([lindex $lane_x $west_count] + [lindex $lane_x end] + $lane_width) / 2}]
set point(centre) [expr {($central_x0 + $central_x1) / 2}]
set held(spine) 0
set held(band) 0
foreach {name registers band place} $held_registers {
  lassign $rows($band) y0 y1
  if {[info exists point($place)]} {
    set x0 [expr {$point($place) - $lane_width / 4}]
    set x1 [expr {$point($place) + $lane_width / 4}]
    incr held($band) [hold_registers $name $prefix$registers $x0 $y0 $x1 $y1]
    continue
  }
  set box [[$lane_master findMTerm $place] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach x $lane_x inst $lanes {
    set index [lane_index $inst]
    set x0 [expr {$x + $pin_x - $pin_register_reach}]
    set x1 [expr {$x + $pin_x + $pin_register_reach}]
    incr held($band) [hold_registers ${name}_$index $prefix[format $registers $index] $x0 $y0 $x1 $y1]
  }
}
puts "Spine: $held(spine) registers held"
puts "South band: $held(band) registers held"

# Tap the rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# Build the power grid
source flow/top_pdn.tcl

# Put each lane's symbols under it, the controls and spare symbols south of the centre
set lane_bits [expr {[llength [get_ports sym_data*]] / 8}]
foreach x $lane_x inst $lanes {
  set index [lane_index $inst]
  set x1 [expr {$x + $lane_width}]
  set bits {}
  for {set bit [expr {$lane_bits * $index}]} {$bit < $lane_bits * ($index + 1)} {incr bit} {
    lappend bits "sym_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports $bits] -region bottom:$x-$x1

  # Put the ends of the lane's chains right under its own scan pins
  foreach bit {0 1} {
    set pins_x {}
    foreach pin [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
      set box [[$lane_master findMTerm $pin] getBBox]
      lappend pins_x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set chain [expr {2 * $index + $bit}]
    set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
      -region bottom:[expr {[tcl::mathfunc::min {*}$pins_x] - $scan_pin_reach}]-[expr {[tcl::mathfunc::max {*}$pins_x] + $scan_pin_reach}]
  }
}
set spare {}
for {set bit [expr {$lane_bits * $lane_count}]} {$bit < $lane_bits * 8} {incr bit} {
  lappend spare "sym_data\[$bit\]"
}
set top_chains [list "scan_in\[[expr {2 * $lane_count}]\]" "scan_in\[[expr {2 * $lane_count + 1}]\]" \
  "scan_out\[[expr {2 * $lane_count}]\]" "scan_out\[[expr {2 * $lane_count + 1}]\]"]
set_io_pin_constraint -pin_names [get_ports [concat {clk rst_n scan_en sym_valid sb_cfg} $spare $top_chains]] \
  -region bottom:$central_x0-$central_x1
set_io_pin_constraint -pin_names [get_ports st_*] -region top:$central_x0-$central_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
puts "Top pins: [llength [get_ports sym_data*]] symbol bits under their lanes, st_* north of the centre"

# Save the floorplan
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
report_design_area
