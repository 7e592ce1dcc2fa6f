# Creedite-EXU top level, release 1.1: the functional ECO on release 1.0's routed database
include = ["signoff/exu_cluster.limits.toml", "signoff/exu_cluster_setup.toml"]
design = "designs/exu_cluster_eco1.json"

[files]
synth = "build/exu_cluster_eco1/synth/netlist.v"
def = "build/exu_cluster_eco1/10_final.def"
gds = "build/exu_cluster_eco1/exu_cluster.gds"

# The lanes as released in 1.0
[[macro]]
name = "exu_lane"
lef = "build/exu_lane/views/exu_lane.lef"
gds = "build/exu_lane/views/exu_lane.gds"
lib = { slow = "build/exu_lane/views/exu_lane_SS.lib", typical = "build/exu_lane/views/exu_lane_TT.lib", fast = "build/exu_lane/views/exu_lane_FF.lib" }

# Each lane draws its own workload power with its 24 SRAMs at the specification's 1.0 mW: 10.6 mW of cells from
# the lane's power run on its routed layout (r10: 151.4 mW, of which 140.9 mW is the SRAMs' Liberty power) and
# 24 mW of SRAM.
[power]
macro_mw.exu_lane = 34.6

# The start is release 1.0's routed top before fill. The ECO places its new cells in the free sites that fill would
# take, so a start with fill would count the fill cells that they displace as moved or removed start cells.
[frozen]
start = "build/exu_cluster/9_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO changes only the logic in front of six registers; it adds cells in free sites and replaces no cell"

# Bounds from the logic of the change (runs r16): 16 cells and 16 nets added by design, 26 existing nets with new
# pins, no cell removed, resized or moved. One repair buffer is allowed for each of the six registers whose input
# changes, and the router may displace one neighbouring net for each net that the change needs.
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96
