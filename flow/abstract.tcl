# Abstracts of the final level: every layer in use blocked whole, and its shapes alone
source flow/common.tcl
load_stage 10_final

file mkdir [file dirname $::env(ABSTRACT_BLOCKED)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_BLOCKED)
write_abstract_lef $::env(ABSTRACT_SHAPES)
