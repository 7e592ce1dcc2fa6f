# Placement with the scan chains, port buffers, design repair and legalization
source flow/common.tcl
load_stage 5_stitch

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# Where the first placement holds the top's cells in their bands (flow/band_seeds.tcl), the timing-driven
# placement holds them there too and then ends the bands' regions, so that the buffers of the repairs below have
# the whole core. The buffers that timing-driven placement itself adds join no region, and with the bands held
# they have no room outside them: in r23's trials they were spread to the die's east and west ends, with the gates
# that they drive, and the worst path at placement varied from -21 to -255 ps with the placer's random draw. So
# the placement only weighs nets by timing here and keeps no buffers of its own, and a setup repair after the
# design repair buffers and sizes for timing in its place.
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
