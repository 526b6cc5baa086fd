# LANE SUBTREES
# The builder takes a skew bound of its own for the subtrees that it builds on the given nets.
clock_tree_synthesis -clk_nets $lane_clock_nets -max_skew $::env(LANE_TREE_SKEW)
