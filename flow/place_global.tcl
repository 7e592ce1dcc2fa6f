# First global placement, which the scan stitching orders its chains by
source flow/common.tcl
load_stage 3_power

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set density [expr {$level eq "exu_cluster" ? $top_place_density : $place_density}]
if {$level eq "exu_cluster" && [info exists top_seed_south]} {
  # A configuration that names the south band's registers starts its cells in their bands
  source flow/band_seeds.tcl
  set sides [seed_bands $top_seed_south $top_seed_north]
  # A configuration may hold the cells in their bands while they spread, here and in the timing-driven placement
  if {[info exists top_band_regions] && [llength $top_band_regions]} {
    band_regions $sides $top_band_regions
  }
  global_placement -density $density -skip_initial_place
} else {
  global_placement -density $density
}

save_stage 4_global
