# Flow settings of the four-lane derivative, where they differ from the two-lane block's

# Floorplan
# The top's bands hold about 73% of their free rows at the end, as at two lanes. In the first full pass at four
# lanes (r21) the final top had 2,025 um2 of cells in the north band and 3,153 um2 in the south band, 95% and 87% of
# the two-lane heights' free rows, since the lanes' command registers and the 16-beat link buffers double.
set top_band_north 10.8
set top_band_south 16.47
# The south band's M6 straps every 1.8 um, one more pair for the taller band
set band_straps_m6_top {0.27 VDD 1.8 VSS 3.6 VDD 7.2 VDD 9.0 VSS 12.6 VSS 14.4 VDD}

# Clock tree
# The lane's limit comes from the trial top (specification, Floorplan for four lanes): its registers see core_clk
# 383.1 ps after the pin at SS, and the longest chain to a lane's pin, lane 0's at the west end with its repeater, is
# 138.4 ps. A lane tree of up to 244.7 ps as the top reads it fits, plus 12 ps for the lane's own figure and one 30 ps
# root pad.
set cts_insertion_limit {exu_lane 286}
