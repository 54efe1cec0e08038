# Engine clock hook

# Keep the clock trunk on its layers
proc keep_trunk_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Build the trees below the trunk for skew alone
# The trunk is dont-touch, so the tree builder starts below it and balances the top's registers
# against the slices' insertion delay from their views. With timing it leaves up to 60 ps of
# skew on purpose, which hold padding then pays for.
proc build_clock_trees {buffers} {
  clock_tree_synthesis -buf_list $buffers -max_skew 40 -no_timing
}

# Route the clock trunk first
proc route_first_options {nets} {
  return [list -first_nets $nets]
}
