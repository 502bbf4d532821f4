# Repairs of the built clock tree

# Even out the top's tree on placement wires. The tree builder balances the gated branches of the band, which
# run along the strip, up to 45 ps apart from the rest.
if {$level_is_top} {
  estimate_parasitics -placement
  repair_clock_tree -max_skew $tree_skew_aim -judge_by skew
}
