# Creedite-EXU top level, release 1.0
include = ["signoff/exu_cluster.limits.toml", "signoff/exu_cluster_setup.toml"]
design = "design.json"

[files]
synth = "build/exu_cluster/synth/netlist.v"
def = "build/exu_cluster/10_final.def"
gds = "build/exu_cluster/exu_cluster.gds"
