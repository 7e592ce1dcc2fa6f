# Creedite-EXU lane partition of the four-lane derivative, release 2.1
include = ["signoff/exu_lane.limits.toml", "signoff/exu_lane_setup.toml"]
design = "designs/exu_lane_x4.json"

[files]
synth = "build/exu_lane_x4/synth/netlist.v"
def = "build/exu_lane_x4/10_final.def"
gds = "build/exu_lane_x4/exu_lane.gds"
