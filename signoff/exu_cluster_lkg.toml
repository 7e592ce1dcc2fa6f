# Creedite-EXU top level, release 1.3: leakage recovery on the routed top, with the recovered lanes
include = ["signoff/exu_cluster.limits.toml", "signoff/exu_cluster_setup.toml"]
design = "design.json"

[files]
synth = "build/exu_cluster/synth/netlist.v"
def = "build/exu_cluster_lkg/10_final.def"
gds = "build/exu_cluster_lkg/exu_cluster.gds"

# The recovered lanes
[[macro]]
name = "exu_lane"
lef = "build/exu_lane_lkg/views/exu_lane.lef"
gds = "build/exu_lane_lkg/views/exu_lane.gds"
lib = { slow = "build/exu_lane_lkg/views/exu_lane_SS.lib", typical = "build/exu_lane_lkg/views/exu_lane_TT.lib", fast = "build/exu_lane_lkg/views/exu_lane_FF.lib" }

# Each lane draws its own workload power with its 24 SRAMs at the specification's 1.0 mW: 10.6 mW of cells from
# the lane's power run on its routed layout (r10: 151.4 mW, of which 140.9 mW is the SRAMs' Liberty power) and
# 24 mW of SRAM.
[power]
macro_mw.exu_lane = 34.6

# The start is the routed top before fill, which the final stage adds after the recovery
[frozen]
start = "build/exu_cluster/9_route.def"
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

# The start's LVT cells (r19)
[[goal]]
figure = "cells_resized"
max = 465

# The top's standard cells at TT, the target derived in r19. The lanes' leakage is counted at their own level.
[[goal]]
figure = "leakage_power_mw"
max = 0.003698
