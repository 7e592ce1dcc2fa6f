# Creedite-EXU top level of the four-lane derivative, release 2.1
include = ["signoff/exu_cluster_x4.limits.toml", "signoff/exu_cluster_setup.toml"]
design = "designs/exu_cluster_x4.json"

[files]
synth = "build/exu_cluster_x4/synth/netlist.v"
def = "build/exu_cluster_x4/10_final.def"
gds = "build/exu_cluster_x4/exu_cluster.gds"

# The four-lane lanes
[[macro]]
name = "exu_lane"
lef = "build/exu_lane_x4/views/exu_lane.lef"
gds = "build/exu_lane_x4/views/exu_lane.gds"
lib = { slow = "build/exu_lane_x4/views/exu_lane_SS.lib", typical = "build/exu_lane_x4/views/exu_lane_TT.lib", fast = "build/exu_lane_x4/views/exu_lane_FF.lib" }

# Each lane counts at its own cells' workload power plus its 12 SRAMs at the specification's 1.0 mW: 7.6 mW of cells
# from the four-lane lane's power run on its routed layout (r22: 78.09 mW, of which 70.47 mW is the SRAMs' Liberty
# power) and 12 mW of SRAM.
[power]
macro_mw.exu_lane = 19.6
