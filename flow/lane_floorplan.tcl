# Lane floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the synthesized lane
read_kit
read_verilog $netlist
link_design ekf_lane
read_sdc $sdc_file
set_wire_values

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sum cell and memory area of the scan netlist
set cell_area   0.0
set memory_area 0.0
set memories    {}
set flops       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + [master_area $master]}]
    lappend memories $inst
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne $master} {
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $twin]}]
}
puts "Lane netlist: [llength [$block getInsts]] instances, $flops plain flops counted as scan flops"
puts [format "Lane area: cells %.1f um2, memories %.1f um2" $cell_area $memory_area]

# Sort the memories by role
set buffer_memory {}
set stats_memories {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  if {[string match *buffer* [$inst getName]]} {
    lappend buffer_memory $inst
  } else {
    lappend stats_memories $inst
  }
}
if {[llength $buffer_memory] != 1 || [llength $stats_memories] != 2} {
  error "expected one buffer and two statistics memories, found [llength $buffer_memory] and [llength $stats_memories]"
}
set buffer_memory [lindex $buffer_memory 0]

# Place one memory flush with a core edge
proc place_memory {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep logic out of the room in front of a memory's pins
proc keep_pin_front_free {inst} {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer_area [master_area [$::db findMaster $::hold_buffer]]
  set bbox   [$inst getBBox]
  set height [expr {([$bbox yMax] - [$bbox yMin]) / double($::dbu)}]
  set depth  [expr {$inputs * $::hold_buffers_per_pin * $buffer_area / ($height * $::keepout_fill)}]
  set y0 [expr {[$bbox yMin] / double($::dbu)}]
  set y1 [expr {[$bbox yMax] / double($::dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$bbox xMax] / double($::dbu) + $::macro_halo}]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [expr {[$bbox xMin] / double($::dbu) - $::macro_halo}]
    set x0 [expr {$x1 - $depth}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  return $depth
}

# Build rows, memories and taps for one core size
proc build_floorplan {core_width core_height} {
  global block dbu core_margin_x core_margin_y
  set die_width  [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]

  # Clear the last try
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }

  # Make the rows and tracks
  initialize_floorplan -site $::site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
  source $::platform/openRoad/make_tracks.tcl

  set memory_width  [expr {[[$::buffer_memory getMaster] getWidth] / double($dbu)}]
  set memory_height [expr {[[$::buffer_memory getMaster] getHeight] / double($dbu)}]
  set core_right    [expr {$core_margin_x + $core_width}]
  set middle_y      [expr {$core_margin_y + $core_height / 2.0}]

  # Put the buffer memory at the south edge, pins east towards the symbol registers
  set x [snap [expr {$core_margin_x + $core_width / 2.0 - $memory_width}] $::x_grid]
  set y [snap_up $core_margin_y $::memory_pin_grid]
  place_memory $::buffer_memory $x $y MY

  # Put the statistics memories at the west and east edges, pins facing in
  set y [snap [expr {$middle_y - $memory_height / 2.0}] $::memory_pin_grid]
  place_memory [lindex $::stats_memories 0] [snap_up $core_margin_x $::x_grid] $y MY
  place_memory [lindex $::stats_memories 1] [snap [expr {$core_right - $memory_width}] $::x_grid] $y R0

  # Keep the room in front of their pins
  foreach inst [concat [list $::buffer_memory] $::stats_memories] {
    set ::keepout_depth [keep_pin_front_free $inst]
  }

  # Tap the rows
  tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

# Sum the tap area
proc tap_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Width of the central region that a 7:1 strip of lanes of this outline leaves
proc strip_central_width {die_width die_height} {
  global top_aspect lane_count channel_width core_margin_x core_margin_y lane_width_grid
  set band_height  [snap_up $::south_band_height $::y_grid]
  set strip_height [expr {$band_height + $die_height + $::spine_height + 2 * $core_margin_y}]
  set central [expr {$top_aspect * $strip_height - $lane_count * $die_width - ($lane_count + 2) * $channel_width \
    - 2 * $core_margin_x}]
  return [snap $central $lane_width_grid]
}

# Take the widest and lowest lane that still leaves the central units their room with margin
proc lane_core_size {core_area} {
  global core_margin_x core_margin_y lane_width_grid
  set die_width [snap_up [expr {2 * sqrt($core_area)}] $lane_width_grid]
  while {$die_width > sqrt($core_area)} {
    set core_width  [expr {$die_width - 2 * $core_margin_x}]
    set core_height [snap_up [expr {$core_area / $core_width}] $::y_grid]
    set die_height  [expr {$core_height + 2 * $core_margin_y}]
    set central     [strip_central_width $die_width $die_height]
    set need [expr {$::central_margin * $::central_area_estimate / ($::central_utilization * $die_height)}]
    if {$central >= $need} {
      puts [format "Lane outline: %.3f x %.3f um leaves a central region of %.2f um, %.2f um needed with margin" \
        $die_width $die_height $central $need]
      return [list $core_width $core_height]
    }
    set die_width [expr {$die_width - $lane_width_grid}]
  }
  error "no lane outline leaves the central units their room"
}

# Size the core, with the tap share from a first try
set fixed_area [expr {$cell_area + $memory_area}]
set tap_share 0.0
foreach pass {first final} {
  set core_area [expr {$fixed_area / ($target_utilization - $tap_share)}]
  lassign [lane_core_size $core_area] core_width core_height
  build_floorplan $core_width $core_height
  set tap_share [expr {[tap_area] / ($core_width * $core_height)}]
  puts [format "Lane core (%s pass): %.3f x %.3f um, taps %.2f%% of the core" $pass $core_width $core_height [expr {100 * $tap_share}]]
}
set utilization [expr {($fixed_area + [tap_area]) / ($core_width * $core_height)}]
puts [format "Lane utilization with scan flops: %.1f%%, memory keep-out %.2f um deep" [expr {100 * $utilization}] $keepout_depth]
set_routing_layers -signal $signal_layers($level)

# Build the power grid
source flow/lane_pdn.tcl

# Place the symbols beside the buffer memory, the other south pins anywhere on their edge, clk north in the middle
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set bbox       [$buffer_memory getBBox]
set symbol_x0  [expr {[$bbox xMax] / double($dbu) + $macro_halo}]
set symbol_x1  [expr {$symbol_x0 + $symbol_pin_share * $die_width}]
set clock_x0   [expr {(1 - $clock_pin_share) * $die_width / 2}]
set clock_x1   [expr {(1 + $clock_pin_share) * $die_width / 2}]
set south_pins [get_ports {sym_* cfg_* stat_* scan_* rst_n}]
set north_pins [get_ports {acc_* jm_*}]
set_io_pin_constraint -pin_names [get_ports sym_*] -region bottom:$symbol_x0-$symbol_x1
set_io_pin_constraint -pin_names [get_ports {cfg_* stat_* scan_en rst_n}] -region bottom:*

# Put each chain's ends at the outer end of its half, since stitching gives the western flops to the chain whose
# ends lie further west
set scan_pin_width [expr {$scan_pin_share * $die_width}]
set_io_pin_constraint -pin_names [get_ports {scan_in[0] scan_out[0]}] -region bottom:0-$scan_pin_width
set_io_pin_constraint -pin_names [get_ports {scan_in[1] scan_out[1]}] \
  -region bottom:[expr {$die_width - $scan_pin_width}]-$die_width
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names [get_ports clk] -region top:$clock_x0-$clock_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
puts "Lane pins: [llength $south_pins] south, [llength $north_pins] north, clk north"

# Save the floorplan
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
report_design_area
