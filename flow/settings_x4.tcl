# Flow settings of the four-lane derivative, where they differ from the two-lane block's

# Floorplan
# The top's bands hold their cells at about 73% of their free rows, as at two lanes. In the first full pass at four
# lanes (r21) the final top had 2,025 um2 of cells in the north band and 3,153 um2 in the south band, 95% and 87% of
# the two-lane heights' free rows, since the lanes' command registers and the 16-beat link buffers double. At 11.07
# and 16.2 um, with the cells started in their own bands (below), the top after its clock tree held 1,963 um2 north
# (70%) and 3,163 um2 south (75%), and global routing overflowed by one track on 7 edges at the bands' lane-side
# rows and along the south edge's pins, where the refill bus, the link buffers' ports and the crossings of the field
# meet (r22). The south band takes four more rows. Both heights keep the lanes' edges, where their pins are, in the
# lower part of a global-route cell (0.57 um).
set top_band_north 11.07
set top_band_south 17.28
# The south band's M6 straps every 1.8 um, one more pair for the taller band
set band_straps_m6_top {0.27 VDD 1.8 VSS 3.6 VDD 7.2 VDD 9.0 VSS 12.6 VSS 14.4 VDD}

# Clock tree
# The lane's limit comes from the trial top (specification, Floorplan for four lanes). On this outline (r22) its
# registers saw core_clk 367.7 ps after the pin at SS with M9 straps of 2.0 um and 412.6 ps with the final 1.68 um,
# from placements that differ only there, and the top itself came out at 334.9 ps. The lower trial figure is taken:
# with lane 0's chain of 134.7 ps to its pin, a lane tree of up to 233.0 ps as the top reads it fits, plus 12 ps for
# the lane's own figure and one 30 ps root pad.
set cts_insertion_limit {exu_lane 275}

# Placement
# The top's first global placement starts each register in its band (flow/band_seeds.tcl): the load-store unit,
# the refill stages, the lanes' load data and store data registers and the lanes' error registers in the south band,
# under their lanes where they have one; the rest in the north band, with the dispatch decision's inputs from the
# load-store unit (the load buffer's count and the store buffer's reservations) by the sequencer's head.
set top_seed_south {u_lsu.* u_refill.* g_lane?*?.ld_* st_lane_* err_*}
set top_seed_north {u_lsu.u_load.avail* u_lsu.u_store.reserved*}
# The field between the bands is closed to cells, so that the placer can't move them through the channels
set top_field_blockage 1
