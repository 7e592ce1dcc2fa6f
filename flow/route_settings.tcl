# Flow settings from the clock tree to the routed report (ps, um)

# Clock tree
# The limit bounds the skew that the tree builder may spend on timing. The tree on its own comes to under 10 ps.
set cts_max_skew 30
# Mean register latency at SS for each level. The top's tree reaches each lane's core_clk pin this much early.
set cts_insertion_target {exu_lane 230}
set cts_insertion_tolerance 10
set cts_pad_buffer BUFx4_ASAP7_75t_R
# Each SRAM's wclk and rclk (25 fF each) get a buffer of their own beside the leaf buffers, because on a leaf net
# they slowed its registers' clock by up to 100 ps.
set cts_sram_buffer BUFx16f_ASAP7_75t_R
set sram_clock_pins {wclk rclk}

# Timing repair
set repair_corners {SS FF}
set hold_margin 10

# Global route
set congestion_report congestion.rpt

# Detailed route
set route_time_limit 2400

# Reports
set routed_corners {SS FF}
