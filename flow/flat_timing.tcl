# Flat timing

source flow/settings.tcl
set_thread_count $threads

set flat      [env_or FLAT_RESULTS build/checks/flat]
set mode      [env_or SIGNOFF_MODE func]
set stem      $flat/[string tolower ${corner}]_$mode
set failures  {}

# Plan targets in ps
set lane_insertion_limit 200.0
set level_skew_limit     40.0
set boundary_skew_limit  50.0
set port_offset_limit    30.0

# Read the kit at one corner and both routed netlists with their hierarchy, the lane as a module, not as its view
foreach {vt name} $vt_names {
  foreach group $lib_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $name $corner]
  }
}
read_liberty $platform/lib/NLDM/$sram_cell.lib
read_verilog $flat/ekf_lane.v
read_verilog $flat/$level.v
link_design -hier $level

# Time the mode as sign-off does, the lane's memory derate included
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_cell]
set_propagated_clock [all_clocks]

# Read the top's wires and each lane's own
read_spef $results/5_route.spef
set lane_cells [get_cells -quiet -filter "ref_name == ekf_lane" *]
set lanes [lmap cell $lane_cells {get_full_name $cell}]
if {[llength $lanes] != $lane_count} {
  error "$level holds [llength $lanes] lanes, not $lane_count"
}
foreach lane $lanes {
  read_spef -path $lane $lane_results/5_route.spef
}
puts "flat: $corner $mode, [llength $lanes] lanes with their own parasitics"
set clock [lindex [get_full_name [all_clocks]] 0]

# Report setup and hold over the whole design and across the lane boundaries
set report [open $stem.rpt w]
set boundary [get_pins -of_objects $lane_cells]
foreach side {max min} check {setup hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
  set crossing [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  puts [format "flat: %s WNS %.1f ps, TNS %.1f ps, across lane boundaries %s ps" $check $wns $tns $crossing]
  puts $report [format "%s_wns_ps %.1f\n%s_tns_ps %.1f\n%s_boundary_ps %s" $check $wns $check $tns $check $crossing]
  if {$wns < 0} {
    lappend failures "$check WNS $wns ps"
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.hold.rpt

# Clock arrival at a pin, midway between early and late, so that the derate does not count as skew
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($::clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Sort the register clock pins by level, leaving out clock gates, memories and the spare flops, whose clock is tied
set level_pins [dict create top {}]
foreach lane $lanes {
  dict set level_pins $lane {}
}
set times [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq $sram_cell || [string match $spare_prefix* [get_property $cell name]]} {
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach lane $lanes {
    if {[string equal -length [string length $lane/] $lane/ $name]} {
      set level $lane
      break
    }
  }
  dict lappend level_pins $level $name
  dict set times $name [arrival $pin]
}

# Mean, spread and count of arrivals, and the earliest and latest registers
proc spread {names} {
  set values [lmap name $names {dict get $::times $name}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set order [lsort -real -indices $values]
  set first [lindex $names [lindex $order 0]]
  set last [lindex $names [lindex $order end]]
  return [list $mean [dict get $::times $first] [dict get $::times $last] [llength $values] $first $last]
}

# Check skew inside each level, and each lane's insertion delay from its clock pin
set summary [open $stem.skew w]
lassign [spread [dict get $level_pins top]] top_mean low high count first last
set skew [expr {$high - $low}]
puts [format "flat: top skew %.1f ps over %d registers, mean arrival %.1f ps, from %s at %.1f to %s at %.1f" \
  $skew $count $top_mean $first $low $last $high]
puts $summary [format "top_skew_ps %.1f\ntop_mean_ps %.1f" $skew $top_mean]
if {$skew > $level_skew_limit} {
  lappend failures [format "top skew %.1f ps" $skew]
}
foreach lane $lanes cell $lane_cells {
  lassign [spread [dict get $level_pins $lane]] mean low high count
  set pin_arrival [arrival [get_pins -of_objects $cell -filter "name == clk"]]
  set insertion [expr {$mean - $pin_arrival}]
  set skew [expr {$high - $low}]
  puts [format "flat: %s insertion %.1f ps, skew %.1f ps over %d registers, %+.1f ps from the top's mean" \
    $lane $insertion $skew $count [expr {$mean - $top_mean}]]
  set key [string map {[ _ ] _ . _} $lane]
  puts $summary [format "%s_insertion_ps %.1f\n%s_skew_ps %.1f" $key $insertion $key $skew]
  if {$corner eq "SS" && $insertion > $lane_insertion_limit} {
    lappend failures [format "%s insertion %.1f ps" $lane $insertion]
  }
  if {$skew > $level_skew_limit} {
    lappend failures [format "%s skew %.1f ps" $lane $skew]
  }
}

# Clock pin of the register that a start or end point belongs to, or nothing for a port
proc register_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 0} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $cell] {
    set name [get_full_name $candidate]
    if {[dict exists $::times $name]} {
      return $name
    }
  }
  return ""
}

# Check skew between registers that exchange data across a lane boundary, through every lane pin but the clock
set worst 0.0
set worst_pair {}
set pairs 0
foreach pin [get_pins -of_objects $lane_cells] {
  if {[get_property $pin name] eq "clk"} {
    continue
  }
  set launches [lmap source [get_fanin -to $pin -startpoints_only] {register_of $source}]
  set captures [lmap sink [get_fanout -from $pin -endpoints_only] {register_of $sink}]
  foreach launch $launches {
    if {$launch eq ""} {
      continue
    }
    foreach capture $captures {
      if {$capture eq ""} {
        continue
      }
      incr pairs
      set skew [expr {abs([dict get $times $capture] - [dict get $times $launch])}]
      if {$skew > $worst} {
        set worst $skew
        set worst_pair [list $launch $capture]
      }
    }
  }
}
if {$pairs == 0} {
  error "no register pair found across the lane boundaries"
}
puts [format "flat: boundary skew %.1f ps over %d register pairs, worst %s" $worst $pairs [join $worst_pair " to "]]
puts $summary [format "boundary_skew_ps %.1f\nboundary_pairs %d" $worst $pairs]
if {$worst > $boundary_skew_limit} {
  lappend failures [format "boundary skew %.1f ps" $worst]
}

# Check that the port registers sit at the top's mean arrival
set worst 0.0
set worst_pin {}
set ports 0
foreach port [get_ports *] {
  if {[get_full_name $port] in {clk scan_en}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set registers [lmap sink [get_fanout -from $port -endpoints_only] {register_of $sink}]
  } else {
    set registers [lmap source [get_fanin -to $port -startpoints_only] {register_of $source}]
  }
  foreach register $registers {
    if {$register eq ""} {
      continue
    }
    incr ports
    set offset [expr {abs([dict get $times $register] - $top_mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin $register
    }
  }
}
if {$ports == 0} {
  error "no port register found"
}
puts [format "flat: port registers within %.1f ps of the top's mean over %d, worst %s" $worst $ports $worst_pin]
puts $summary [format "port_offset_ps %.1f\nport_registers %d" $worst $ports]
if {$worst > $port_offset_limit} {
  lappend failures [format "port register %s %.1f ps from the mean" $worst_pin $worst]
}
close $summary

# Give the verdict
if {[llength $failures]} {
  puts "flat: FAIL $corner $mode: [join $failures {, }]"
  exit 1
}
puts "flat: PASS $corner $mode"
