# Creedite-EXU lane partition, two lanes, before the leakage recovery
include = ["signoff/exu_lane.limits.toml", "signoff/exu_lane_setup.toml"]
design = "designs/exu_lane.json"

[files]
synth = "build/exu_lane/synth/netlist.v"
def = "build/exu_lane/10_final.def"
gds = "build/exu_lane/exu_lane.gds"
