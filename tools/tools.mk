# Tools of the flow, included by the Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, which takes OpenROAD's commands
PNR := laypnr -exit

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Place-and-route options beyond OpenROAD's, read by the stages from the clock tree on
PNR_OPTIONS := tools/pnr_options.tcl
