# Flow settings of the four-lane derivative's lane, where they differ from the two-lane lane's

# Clock tree
# The lane's limit comes from the trial top (specification, Floorplan for four lanes): its registers see core_clk
# 383.1 ps after the pin at SS, and the longest chain to a lane's pin, lane 0's at the west end with its repeater, is
# 138.4 ps. A lane tree of up to 244.7 ps as the top reads it fits, plus 12 ps for the lane's own figure and one 30 ps
# root pad.
set cts_insertion_limit {exu_lane 286}
