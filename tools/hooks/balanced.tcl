# Repairs of the balanced top

# Repair to margins that cover sign-off's extraction, which read the balanced top's setup 8 ps below the flow's and
# the slew of two long nets up to 5% over the flow's
repair_routed_timing -setup_margin $balanced_setup_margin -hold_margin $routed_hold_margin \
  -design_args [list -slew_margin $balanced_slew_margin] -route_args $hook_route_args -extract_args $hook_extract_args
progress "Balanced repair"
