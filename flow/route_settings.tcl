# Flow settings from the clock tree to the routed report (ps, um)

# Routing layers
# The lane keeps its signals and clocks below M7, where it has only its straps, so that the top's nets can cross
# the lanes north to south on M7.
set route_signal_layers [dict get {exu_lane M2-M6 exu_cluster M2-M7} $level]
set route_clock_layers [dict get {exu_lane M4-M6 exu_cluster M4-M7} $level]

# Clock tree
# The limit bounds the skew that the tree builder may spend on timing. The tree on its own comes to under 10 ps.
set cts_max_skew 30
# Limit on the lane's mean register latency at SS, from the top's clock budget in the plan: 238 ps of tree fit
# the top as it reads it from the lane's timing view, the lane's own figure is about 12 ps later (its SDC drives
# the clock pin from a BUFx4), and the top may delay its root by one 30 ps buffer.
set cts_insertion_limit {exu_lane 280}
# The top's chain brings each lane's registers this close to its own registers' mean
set cts_insertion_tolerance 10
set cts_pad_buffer BUFx4_ASAP7_75t_R
# Clock buffers are sized up, in this order, until their loads' slew at SS is under the target. The SDC's limit is
# 60 ps, and the routed slew of a long net came out 8 ps over its estimate.
set cts_slew_target 52
set cts_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# Top: the lanes' clock buffers, the most pads a lane's chain may take, the sizes tried for the last buffer of a
# lane's chain, and the layer for clock wire estimates
set cts_lane_buffer BUFx12f_ASAP7_75t_R
set cts_pad_limit 12
# The top's root may be delayed by one pad for late lanes, as the lanes' insertion limit allows
set cts_root_pad_limit 1
set cts_trim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# The platform's clock wire estimate made the top's tree 27 ps slower than routed, and the lanes came out late.
set cts_wire_layer M5
# Each SRAM's wclk and rclk (25 fF each) share a buffer placed at the pins before the tree is built. A BUFx16f
# drove the pair at 64 ps at SS, over the 60 ps clock slew limit.
set cts_sram_buffer BUFx24_ASAP7_75t_R
set sram_clock_pins {wclk rclk}

# Timing repair
set repair_corners {SS FF}
# The top's refill input registers lost 4.5 ps of hold at FF when timed flat with the lanes, against the lane
# views, so the top repairs with a wider margin.
set hold_margin [dict get {exu_lane 10 exu_cluster 20} $level]

# Global route
set congestion_report congestion.rpt

# Detailed route
set route_time_limit 2400

# Final stage
# Fillers only, since decap cells added after routing can break the spacing to wires. Both Vt flavours are
# needed, because a gap beside LVT cells takes the LVT implant.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Reports
set routed_corners {SS FF}
