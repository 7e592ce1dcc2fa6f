# Flow settings of the four-lane derivative's top, where they differ from the two-lane top's

# Clock tree
# The lane buffers farther than this from the buffer beside the clock pin get a repeater halfway
set cts_lane_repeat_distance 60
# The last buffer of a lane's chain is chosen among those that keep the lane pin's slew at SS under this, since the
# lane pins at four lanes took up to 71 ps from the size nearest the top's mean
set cts_trim_slew 52
