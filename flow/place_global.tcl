# First global placement, which the scan stitching orders its chains by
source flow/common.tcl
load_stage 3_power

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density [expr {$level eq "exu_cluster" ? $top_place_density : $place_density}]

save_stage 4_global
