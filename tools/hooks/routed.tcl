# Repairs of the routed design

# Even out the top's routed tree, whose gated branches come out of the tree builder up to 30 ps apart
set hook_route_args [list -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer]
set hook_extract_args [list -ext_model_file $rc_rules]
if {$level_is_top} {
  repair_clock_tree -max_skew $routed_skew_aim -judge_by skew -route_args $hook_route_args -extract_args $hook_extract_args
  progress "Clock tree repair"
}

# Repair setup and hold on extracted wires where the routes left them short of the margins
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -route_args $hook_route_args -extract_args $hook_extract_args
progress "Routed repair"
