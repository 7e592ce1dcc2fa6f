# Creedite-EXU lane partition, release 1.3: leakage recovery on the routed lane
include = ["signoff/exu_lane.limits.toml", "signoff/exu_lane_setup.toml"]
design = "designs/exu_lane.json"

[files]
synth = "build/exu_lane/synth/netlist.v"
def = "build/exu_lane_lkg/10_final.def"
gds = "build/exu_lane_lkg/exu_lane.gds"

# The start is the routed lane before fill, which the final stage adds after the recovery
[frozen]
start = "build/exu_lane/9_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the recovery only swaps LVT cells for their RVT twins, which have the same size and pins"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# The start's LVT cells (r14)
[[goal]]
figure = "cells_resized"
max = 17411

# The 24 SRAMs at their Liberty's 128.9 uW, 3.0936 mW, and the standard cells' target at TT derived in r19
[[goal]]
figure = "leakage_power_mw"
max = 3.1097
