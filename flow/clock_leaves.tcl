# Clock leaves of the routed top

# Clock arrival at a pin, midway between early and late
proc leaf_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Even out the top's routed tree at its leaves, on extracted wires at the slow and fast corners. A leaf cluster whose
# latest register lies more than the late aim after the top's mean at either corner loses the tree buffer in front of
# it, where that keeps it within the aim of the mean and another tree buffer then drives it. Behind a clock gate's
# own output, 15 registers so saw 134 ps of slew at SS. Then each cluster whose earliest register lies more than the
# early aim before the latest gets one more tree buffer, where that keeps it ahead of the latest. Returns the nets
# whose pins changed and the estimated shift of the top's mean at each corner.
proc even_clock_leaves {late_aim early_aim buffer delays} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scenes {slow fast}

  # Time the top's own registers, and sort them by the net at their clock pin
  set arrivals {}
  set leaves {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq "ekf_lane"} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [lmap scene $scenes {leaf_arrival $pin $scene}]
    set net [get_nets -of_objects $pin]
    dict lappend leaves [get_full_name $net] $pin
    set net_of([get_full_name $net]) $net
  }
  set count [dict size $arrivals]
  set before [lmap index {0 1} {expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] {lindex $times $index}]] / $count}}]

  # Take the tree buffer out in front of the latest clusters, where it is a plain buffer of the tree
  set changed {}
  set removed {}
  set moved_pins {}
  dict for {net pins} $leaves {
    set driver [get_pins -quiet -of_objects $net_of($net) -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match BUF* [get_property $inst ref_name]] || [$db_inst isDoNotTouch]} {
      continue
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set parent [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$parent eq "" || ![string match BUF* [get_property [$parent instance] ref_name]]} {
      continue
    }
    set steps [lmap scene $scenes {expr {[leaf_arrival $driver $scene] - [leaf_arrival $input $scene]}}]
    set late 0
    set room 1
    foreach index {0 1} mean $before step $steps {
      set times [lmap pin $pins {lindex [dict get $arrivals [get_full_name $pin]] $index}]
      set late [expr {$late || [tcl::mathfunc::max {*}$times] - $mean > $late_aim}]
      set room [expr {$room && [tcl::mathfunc::min {*}$times] - $step - $mean > -$late_aim}]
    }
    if {!$late || !$room} {
      continue
    }
    foreach pin $pins {
      dict set arrivals [get_full_name $pin] [lmap time [dict get $arrivals [get_full_name $pin]] step $steps {
        expr {$time - $step}
      }]
    }
    lappend removed [get_full_name $inst]
    lappend moved_pins [lindex $pins 0]
    dict set leaves $net {}
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  foreach pin $moved_pins {
    lappend changed [get_full_name [get_nets -of_objects $pin]]
  }
  puts "Leaves: [llength $removed] tree buffers taken out in front of late clusters"

  # Put a tree buffer in front of the earliest clusters, in the middle of their registers
  set latest [lmap index {0 1} {tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times $index}]}]
  set delayed 0
  dict for {net pins} $leaves {
    if {![llength $pins]} {
      continue
    }
    set early 0
    set room 1
    foreach index {0 1} delay $delays {
      set times [lmap pin $pins {lindex [dict get $arrivals [get_full_name $pin]] $index}]
      set early [expr {$early || [lindex $latest $index] - [tcl::mathfunc::min {*}$times] > $early_aim}]
      set room [expr {$room && [tcl::mathfunc::max {*}$times] + $delay < [lindex $latest $index]}]
    }
    if {!$early || !$room} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
      dict set arrivals [get_full_name $pin] [lmap time [dict get $arrivals [get_full_name $pin]] delay $delays {
        expr {$time + $delay}
      }]
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend changed $net
    insert_buffer -load_pins $pins -buffer_cell $buffer -location $location \
      -buffer_name leaf_delay$delayed -net_name leaf_delay_net$delayed
    incr delayed
  }
  puts "Leaves: $delayed early clusters delayed"
  set after [lmap index {0 1} {expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] {lindex $times $index}]] / $count}}]
  return [list $changed [lmap a $after b $before {expr {$a - $b}}]]
}
