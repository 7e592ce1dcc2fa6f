# Flow settings of the four-lane derivative's top, where they differ from the two-lane top's

# Clock tree
# A lane buffer farther than this from the buffer beside the clock pin gets a repeater halfway
set cts_lane_repeat_distance 60
# The last buffer of a lane's chain is sized to keep the lane pin's slew at SS under this
set cts_trim_slew 52

# Power grid
# Wider M8 and M9 straps, since a four-lane lane brings its current in on fewer M7 straps. M9 keeps the deck's
# 1.0 um between wide straps.
set strap_width_top 2.0
set strap_width_m9_top 1.68
# The lane has five VSS straps on M7 to six VDD, so each VSS strap carries more of the lane's current. The M8 pair
# at the lanes' middle row sits this far towards its VSS strap, which evens the two rails' drop at the lanes.
set strap_shift_m8_top 0.13
# North band's own M6 straps, so that every row is within 1.8 um of a strap of each net
lappend band_straps_m6_top 131.4 VSS 133.2 VDD 136.8 VDD 138.06 VSS

# Placement
set top_place_density 0.75
# Each gate takes its band from its paths' ends and the fewest nets across the field (scripts/band_cut.py), over
# signal nets of up to 200 pins, and both placements hold every cell in its band (flow/band_seeds.tcl)
set top_seed_cut 1
set top_seed_cut_pins 200
set top_band_regions {S N}
