# Flow settings of the four-lane derivative's top, where they differ from the two-lane top's

# Clock tree
# The lane buffers farther than this from the buffer beside the clock pin get a repeater halfway
set cts_lane_repeat_distance 60
# The last buffer of a lane's chain is chosen among those that keep the lane pin's slew at SS under this, since the
# lane pins at four lanes took up to 71 ps from the size nearest the top's mean
set cts_trim_slew 52

# Power grid
# A four-lane lane has 6 VSS and 7 VDD M7 straps where the two-lane lane has 11 of each, so each strap brings in 4.7
# mA at TT against 4.5 mA, and the first pass (r21) dropped 4.32 mV on VSS at the lanes' middle rows and 4.46 mV on
# VDD in the full north band, over the top's 4.2 mV share. The drop at a lane sits in the M7 to M8 vias and the M8
# run to M9, both of which scale with the straps' width. M8 and M9 carry no signals, so their straps widen to the
# deck's 2.0 um maximum; closer M8 pairs would take M7 tracks with their vias.
set strap_width_top 2.0
