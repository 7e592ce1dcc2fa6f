# Creedite-EXU top level, two lanes, before the leakage recovery
include = ["signoff/exu_cluster.limits.toml", "signoff/exu_cluster_setup.toml"]
design = "design.json"

[files]
synth = "build/exu_cluster/synth/netlist.v"
def = "build/exu_cluster/10_final.def"
gds = "build/exu_cluster/exu_cluster.gds"

# The lanes before the recovery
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
