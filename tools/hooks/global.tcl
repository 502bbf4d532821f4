# Repairs of the tree on the global routes

# Even out the top's tree, ahead of the repairs that mend the hold that it costs
if {$level_is_top} {
  repair_clock_tree -max_skew $routed_skew_aim -judge_by skew
  estimate_parasitics -global_routing
  report_stage "Tree evened"
}
