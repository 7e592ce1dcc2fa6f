# Creedite-EXU lane partition of the four-lane derivative, release 2.0
include = ["signoff/exu_lane.limits.toml", "signoff/exu_lane_setup.toml"]
name = "exu_lane_x4-$runs_set"
design = "designs/exu_lane_x4$runs.json"

# The locked bench's links run fails at four lanes (its link-up check expects the two-lane cycle), and mutants and
# coverage need every run to pass. With -D runs=_passing -D runs_set=passing they are scored on the nine runs that
# pass, as the variant "-passing"; the run of record, "-all", keeps all ten, and signoff/pending lists its misses.
[vars]
runs = ""
runs_set = "all"

[files]
synth = "build/exu_lane_x4/synth/netlist.v"
def = "build/exu_lane_x4/10_final.def"
gds = "build/exu_lane_x4/exu_lane.gds"
