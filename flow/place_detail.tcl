# Placement with the scan chains, port buffers, design repair and legalization
source flow/common.tcl
load_stage 5_stitch

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density [expr {$level eq "exu_cluster" ? $top_place_density : $place_density}] -timing_driven -skip_initial_place

# A buffer at every port, then slew, capacitance and fan-out, which also builds the scan_en tree
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_placed
