# Flow settings of the four-lane derivative, where they differ from the two-lane block's

# Floorplan
# The south band holds its cells at about 73% of its rows and the north band takes the rest of the height that the
# lanes leave. Both heights keep the lanes' edges, where their pins are, in the lower part of a 0.57 um global-route
# cell.
set top_band_north 8.91
set top_band_south 19.44
# South band's M6 straps, more for its height
set band_straps_m6_top {0.27 VDD 1.8 VSS 3.6 VDD 7.2 VDD 9.0 VSS 12.6 VSS 14.4 VDD 18.0 VDD}

# Clock tree
# The lane's limit is what the trial top's register insertion leaves after the longest chain to a lane's clock
# pin, plus a margin for the lane's own figure and one root pad.
set cts_insertion_limit {exu_lane 253}

# Placement
# Registers' starting bands (flow/band_seeds.tcl)
set top_seed_south {u_lsu.* u_refill.* g_lane?*?.ld_* st_lane_* err_*}
# The dispatch decision's inputs from the load-store unit (the load buffer's count and the store buffer's
# reservations) start in the north band by the sequencer's head.
set top_seed_north {u_lsu.u_load.avail* u_lsu.u_store.reserved*}
# The field between the bands is closed to cells, so that the placer can't move them through the channels
set top_field_blockage 1
