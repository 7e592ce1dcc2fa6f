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
# run to M9, both of which scale with the straps' width. M8 and M9 carry no signals, so their straps widen: M8's
# pairs, 1.1 um apart, to 2.0 um, and M9, whose straps alternate every 2.7 um, to 1.68 um, which keeps the deck's
# 1.0 um between wide M9 straps (2.0 um there left 102 spacing violations on M9 in r22).
set strap_width_top 2.0
set strap_width_m9_top 1.68

# The north band's rows reach M7 only through its own M5 and M6 too, and the regular straps give it one of each net
# (VDD at 129.6 and VSS at 135.0 um from the core's bottom edge). r22 dropped 4.31 mV on VDD at a clock buffer in
# the band's top row, 7.8 um from its VDD strap, over the top's 4.2 mV share, and r23, with the band's cells held
# there and packed towards its top, 5.11 mV. The band gets straps of its own, as the south band has: VDD at 133.2
# and 136.8 um, so that every row is within 1.8 um of a VDD strap, and VSS at 131.4 and 138.06 um (the highest
# offset at which a strap fits the core), between them.
lappend band_straps_m6_top 131.4 VSS 133.2 VDD 136.8 VDD 138.06 VSS

# Placement
# The first pass at the taller south band left 23 gcell edges over capacity on M6 and M7 along the south edge's
# pins (r22), at the two-lane block's top density of 0.80
set top_place_density 0.75
# Each gate takes its band from its paths' ends and the fewest nets across the field (scripts/band_cut.py), over
# signal nets of up to 200 pins, and placement holds every cell in the band that it starts in (flow/band_seeds.tcl,
# flow/place_detail.tcl). In r22 the neighbours' vote and free spreading left the placed top at -77.7 ps. In the
# trials of r23 on the same outline the cut alone gave -285.3 ps, since more cells then started in the full south
# band and spreading pushed them into the north band; the bands held through the timing-driven placement gave
# -24.9 ps, but -254.9 ps with another of the placer's random draws; with the placement keeping no buffers of its
# own and a setup repair after it, all three draws met timing.
set top_seed_cut 1
set top_seed_cut_pins 200
set top_band_regions {S N}

# Global routing
# In r22 global routing left one track over on 7 to 9 gcell edges just inside the lanes' north and south edges, and
# the derivative's flow allowed that overflow. With the cells held in their bands (above) the trial of r23 routed
# globally without overflow, so the router again stops on any.

