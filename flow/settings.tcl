# Layout settings

# Run
proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set level      $::env(LEVEL)
set results    $::env(RESULTS)
set netlist    [env_or NETLIST $results/synth.v]
set sdc_file   [env_or SDC constraints/$level.sdc]
set threads    [env_or THREADS 4]
set route_threads [env_or ROUTE_THREADS 8]
set reports    $results/reports
set corner     [env_or CORNER SS]
set lane_results [env_or LANE_RESULTS build/ekf_lane]
set lane_lef   $lane_results/ekf_lane.lef
set lane_lib   $lane_results/ekf_lane_[string tolower $corner].lib
set level_is_top [string match ekf_tracker* $level]
file mkdir $reports

# Kit
set platform   $::env(FLOW_HOME)/platforms/asap7
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set vt_names   {L LVT R RVT SL SLVT}
set sram_cell  fakeregfile_64x64
set rc_script  [env_or KIT_RC_SCRIPT $platform/setRC.tcl]
set rc_rules   [env_or KIT_RC_RULES $platform/rcx_patterns.rules]
set site       asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set lib_groups {SEQ_%1$s_%2$s_nldm_220123.lib AO_%1$s_%2$s_nldm_211120.lib.gz INVBUF_%1$s_%2$s_nldm_220122.lib.gz
                OA_%1$s_%2$s_nldm_211120.lib.gz SIMPLE_%1$s_%2$s_nldm_211120.lib.gz}

# Lane floorplan
set target_utilization 0.54
set core_margin_x      0.432
set core_margin_y      0.540
set tap_distance       25
set macro_halo         1.0
set hold_buffer        BUFx2_ASAP7_75t_L
set symbol_pin_share   0.3
set clock_pin_share    0.1
set scan_pin_share     0.1

# The memories need about 50 ps of hold at every corner, about five buffers an input, which may fill half the room.
set hold_buffers_per_pin 5
set keepout_fill       0.5

# Place on whole sites and on M1, M3 and M5 tracks in x, on row pairs in y, and keep memory pins on M4 tracks
set x_grid             0.432
set y_grid             0.540
set memory_pin_grid    0.048

# Lane outline from the strip. The lane's height sets the strip's height, and the 7:1 aspect then sets its length,
# so the lane is as low as the central region allows. The central units' area with scan flops comes from the top's
# first synthesis, and the margin leaves room for the cells that repair adds there.
set lane_count            [env_or NUM_LANES 6]
set central_area_estimate 9915
set central_margin        1.10

# Lane widths and the central region are whole pairs of M7 straps, so the top's M7 straps lie alike over every lane
set lane_width_grid    4.32

# Top floorplan
# The first global route of the top overflowed at the inner edges of the west and east copies of the broadcast, in
# the spine and in the band, where the Jones matrix fanout, the running sum and the lanes' own wires cross. Lanes
# block M2 to M6, so every east-west wire passes through these two strips.
set south_band_height  9.0
set south_band_limit   12.0
set spine_height       27.0
# A whole number of sites and of M5 tracks, so that the lanes and their pins lie on the top's tracks
set channel_width      4.32
set lane_halo          1.0
set top_aspect         7.0
set central_utilization 0.60
set scan_pin_reach     2.0
set pin_register_reach 2.0
set central_units      {u_parser|u_root|u_solver|u_preview|u_select|u_rebuild|u_state}

# Hold these registers in place: region, instance prefix, spine or south band, and the west or east quarter point,
# the centre, or a lane pin, under which each lane gets the registers that the prefix names with its index
set held_registers {
  west_copy    u_broadcast.west_   spine  west
  east_copy    u_broadcast.east_   spine  east
  lane_enable  sum_enable          spine  centre
  west_band    u_west_band.        band   west
  east_band    u_east_band.        band   east
  lane_reset   g_lane[%d].reset_n  band   rst_n
}

# Size the band and the spine for half the tracks of the horizontal layers
set horizontal_layers  {M2 M4 M6}
set track_use          0.5

# Pins
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# Routing layers
set signal_layers(ekf_lane)    M2-M6
set signal_layers(ekf_tracker) M2-M7
set signal_layers(ekf_tracker8) M2-M7

# Power grid
set rail_width   0.018
set row_height   0.270
set m5_width     0.12
set m5_pitch     5.4
# M5 straps over the memories, a VDD and VSS pair per pitch
set memory_m5_pitch 1.08
set m6_width     0.288
set m6_pitch     5.4
set m7_width     0.544
set m7_pitch     4.32
set m8_width     2.0
set m8_pitch     6.0
set m9_width     2.0
set m9_pitch     6.0

# Space the V6 and V8 cuts as the rule deck wants, wider than the grid's default
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Spare cells for metal-only fixes. A group holds what a small fix needs on its own, in LVT masters that the kit
# update keeps: the kit has no 2:1 mux cell, so the AO22 and one inverter make one. Every input is tied low, a
# dozen to a tie cell.
set spare_prefix spare_
set spare_tie    TIELOx1_ASAP7_75t_L
set spare_inputs_per_tie 12
set spare_group {
  inv0 INVx2_ASAP7_75t_L    inv1 INVx2_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L    buf1 BUFx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L   nor1 NOR2x1_ASAP7_75t_L
  aoi AOI21x1_ASAP7_75t_L   oai OAI21x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L    flop DFFHQNx1_ASAP7_75t_L
}
# Routing distance in um from any point where logic may go to the nearest group. The grids aim a little closer,
# because a group moves to the nearest free slot from its grid point.
set spare_reach_limit 25.0
set spare_reach_aim   22.5

# Placement
set place_density  0.60
set place_seed     1

# Bar the cells that no step may choose, as synthesis does, but let repair size the scan flops once they are in
set dont_use_cells [env_or DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}]
set sizable_flops  SDFH*

# A level built on the updated kit bars the cells that the update bans, after every other change of the lists
set kit_banned_cells {}
if {[info exists ::env(KIT_DONT_USE)]} {
  source $::env(KIT_DONT_USE)
}
proc bar_banned_cells {} {
  if {[llength $::kit_banned_cells]} {
    set_dont_use $::kit_banned_cells
  }
}

# Hold repair may also take the kit's delay cells in LVT and RVT, which the platform's pattern bars with the other
# small cells. One gives the delay of three to four buffers, and the top's symbol inputs took seven or eight
# buffers each for the derated clock latency of a port path.
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Buffer in LVT, and keep SLVT for the cells of paths that miss without it
set port_buffer    BUFx2_ASAP7_75t_L
set slvt_cells     *_ASAP7_75t_SL
set slvt_buffers   {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
set slvt_limit     0.25

# Repair setup to a small margin in ps, which the wires of the clock tree and routing will take
set setup_margin   10

# Repair hold to a margin in ps after the tree and at global route. Sign-off's extraction put the port registers'
# FF hold 5 ps below this flow's, and flat timing of the top loses a few ps more against the lane alone. A margin
# of 20 ps at global route gave most of the top's 6,100 hold buffers to scan shift paths, which have no logic
# between their registers, and the routed design's own repair now mends what detailed routing takes.
set hold_margin    12

# Clock tree skew limits in ps, the tree's own skew and its reserve for routing together. At the top the tree builder
# keeps back about 58 ps for routing (CTS-0911), so a limit of 30 left the tree no room and it balanced to 42 ps only,
# 60 ps once routed.
set clock_skew_limit(ekf_lane)    30
set clock_skew_limit(ekf_tracker) 70
set clock_skew_limit(ekf_tracker8) 70

# Slew in ps that the tree builder aims at, at SS. The lane's 60 ps saves a tree level and 10 ps of insertion. At
# the top 60 ps let the tree's skew grow from 40 to 51 ps, and 85 ps once routed.
set clock_slew_aim(ekf_lane)    60
set clock_slew_aim(ekf_tracker) 50
set clock_slew_aim(ekf_tracker8) 50

# The eight-lane top's clock trunk: its buffers, and the height of its line above the lanes in um
set clock_trunk(ekf_lane)     0
set clock_trunk(ekf_tracker)  0
set clock_trunk(ekf_tracker8) 1
array set clock_trunk_cells {
  root BUFx24_ASAP7_75t_L branch BUFx24_ASAP7_75t_L tap BUFx16f_ASAP7_75t_L repeater BUFx24_ASAP7_75t_L
  delay BUFx12_ASAP7_75t_L
}
set clock_trunk_rise 3.0
# Sites kept free beside a fixed trunk cell, for the placer's padding
set clock_trunk_clearance 2
# Repeat the trunk about every 120 um. The lanes' pins were clocked 484 ps after the source with 120 um, 510 ps with
# 80 um, 499 ps with 170 um, and 613 ps with no repeater.
set clock_trunk_spacing 120.0
# Delay cells that the balance at the root may add, and the offset in ps that it leaves
set clock_trunk_balance_steps 24
set clock_trunk_balance_margin 12.0

# Gated branches of the top whose registers arrive more than this margin in ps ahead of the mean get one more tree
# buffer, of about this delay at SS
set branch_delay_margin 10
set branch_buffer       BUFx12_ASAP7_75t_L
set branch_buffer_delay 15

# Skew to aim at when the built tree is evened out on placement wires, and again once routed, under the plan's
# 40 ps inside a level
set tree_skew_aim   25
set routed_skew_aim 35

# Margins in ps that the routed design keeps after its last repair. Sign-off's extraction read the top's hold at FF
# 1.5 ps below the flow's, and flat timing loses a few ps more.
set routed_setup_margin 5
set routed_hold_margin  10

# Pictures
set picture_pixels 1200

# Report timing at both corners
proc report_stage {stage} {
  set figures {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set wns [worst_slack -$side -corner $scene]
      set tns [total_negative_slack -$side -corner $scene]
      puts [format "%s: %s %s WNS %.1f ps, TNS %.1f ps" $stage $scene [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
      lappend figures ${scene}_${side}_wns_ps $wns ${scene}_${side}_tns_ps $tns
    }
  }
  return $figures
}

# Report the time since the start
set start [clock seconds]
proc progress {step} {
  puts "$step: done after [expr {[clock seconds] - $::start}] s"
}

# Run a step's hook of the layout tool, where the tool's make include names a folder of them
proc run_hook {name} {
  set folder [env_or PNR_HOOKS ""]
  if {$folder ne "" && [file exists $folder/$name.tcl]} {
    uplevel #0 [list source $folder/$name.tcl]
  }
}

# Read the kit's layout views
proc read_kit_views {} {
  foreach lef [concat [list $::tech_lef] [lmap vt $::vt_flavors {format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $::platform $vt}]] {
    read_lef $lef
  }
  read_lef $::platform/lef/$::sram_cell.lef
  if {$::level_is_top} {
    read_lef $::lane_lef
  }
}

# Read the lane's timing view of a corner at the top
proc read_lane_view {tag args} {
  if {$::level_is_top} {
    read_liberty {*}$args $::lane_results/ekf_lane_[string tolower $tag].lib
  }
}

# Read the kit's views at the slow and fast corners, the memory's typical view in both, and the lane's at the top
proc read_kit_corners {} {
  define_corners slow fast
  read_kit_views
  foreach {scene tag} {slow SS fast FF} {
    foreach {vt name} $::vt_names {
      foreach group $::lib_groups {
        read_liberty -corner $scene $::platform/lib/NLDM/asap7sc7p5t_[format $group $name $tag]
      }
    }
    read_liberty -corner $scene $::platform/lib/NLDM/$::sram_cell.lib
    read_lane_view $tag -corner $scene
  }
}

# Read the kit's views and one corner, the slow one unless CORNER names another
proc read_kit {} {
  read_kit_views
  foreach {vt name} $::vt_names {
    foreach group $::lib_groups {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_[format $group $name $::corner]
    }
  }
  read_liberty $::platform/lib/NLDM/$::sram_cell.lib
  read_lane_view $::corner
}

# Set the wire values
proc set_wire_values {} {
  source $::rc_script
}

# Area of a master in um2
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Count the scan flop that replaces a plain one
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QN?x(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    return $master
  }
  foreach name [list SDF${edge}x${drive}_$suffix SDF${edge}x1_$suffix] {
    set twin [[ord::get_db] findMaster $name]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return $master
}

# Put the registers that a region names into it
proc fill_region {region} {
  set prefix [[odb::dbStringProperty_find $region registers] getValue]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isSequential] && [string equal -length [string length $prefix] $prefix $name]} {
      $region addInst $inst
      incr count
    }
  }
  return $count
}

# Snap a length down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Round a length up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
