# Placement with the scan chains, port buffers, design repair and legalization
source flow/common.tcl
load_stage 5_stitch

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# With the top's cells held in their bands, the timing-driven placement keeps the bands and adds no buffers, since
# its buffers join no region and would be spread to the die's ends. The regions then go, and a setup repair after
# the design repair buffers and sizes for timing instead.
set bands {}
foreach region [[ord::get_db_block] getRegions] {
  if {[$region getName] in {band_north band_south}} {
    lappend bands $region
  }
}
set density [expr {$level eq "exu_cluster" ? $top_place_density : $place_density}]
if {[llength $bands]} {
  global_placement -density $density -timing_driven -skip_initial_place -keep_resize_below_overflow 0
  foreach region $bands {
    odb::dbRegion_destroy $region
  }
} else {
  global_placement -density $density -timing_driven -skip_initial_place
}

# A buffer at every port, then slew, capacitance and fan-out, which also builds the scan_en tree
estimate_parasitics -placement
buffer_ports
repair_design
if {[llength $bands]} {
  repair_timing -setup
}

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_placed
