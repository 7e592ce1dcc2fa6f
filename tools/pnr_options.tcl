# Options of the place-and-route tool's own, for the stages from the clock tree on

# Clock tree
# Without a bound the tree builder spends skew on timing. Gate copies are barred, so the four unit clock gates
# stay at the roots of their unit trees.
set cts_options [list -max_skew $cts_max_skew -no_gate_clones]

# Detailed route
set route_options [list -droute_time_limit $route_time_limit]
