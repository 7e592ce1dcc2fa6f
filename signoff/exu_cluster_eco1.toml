# Creedite-EXU top level, release 1.1: the functional ECO on release 1.0's routed database
include = ["signoff/exu_cluster.limits.toml", "signoff/exu_cluster_setup.toml"]
design = "designs/exu_cluster_eco1.json"

[files]
synth = "build/exu_cluster_eco1/synth/netlist.v"
def = "build/exu_cluster_eco1/10_final.def"
gds = "build/exu_cluster_eco1/exu_cluster.gds"
