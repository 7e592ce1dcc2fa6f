# Tools of the flow, included by the Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, which takes OpenROAD's commands
PNR := laypnr -exit

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck
