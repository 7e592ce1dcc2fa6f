# Abstract of a lane with its outline, pins and straps but no cells, for the trial top
source flow/common.tcl
load_stage 3_power

file mkdir [file dirname $::env(ABSTRACT_BLOCKED)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_BLOCKED)
write_abstract_lef $::env(ABSTRACT_SHAPES)
