# Flow settings by stage, for both levels

# Kit
# Cells start in RVT and move to LVT where slack needs it. The cell list also holds the kit's SRAM flavour,
# which synthesis would take for leakage wherever slack allows, so RVT would fall below its share.
set vt_flavours {RVT LVT}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

# Synthesis and repair
# The x1p and xp sizes crowd the pins of a row. DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops,
# the asynchronous flop and latches come only from the scan swap or the RTL's own instances.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*}

# Floorplan
set utilization 0.62
set aspect 2.0
set core_margin 1.08
set macro_halo 1.0
set sram_column_height 50.4
set sram_channel 9.72
set lane_band_north 8.64
set top_band_north 8.64
set top_band_south 14.04
set top_lane_channel 2.16
# Room west of lane 0 and east of the last lane, for moving the lanes onto the top's tracks
set top_lane_gap 0.54
set refill_region_share 0.12
# Density of the cells in the refill stages' regions
set refill_region_density 0.50
set pin_layers_h {M4 M6}
set pin_layers_v {M5 M7}

# Scan
# Chains are stitched by place, one clock domain each. A chain may not end on the first stage of a
# synchronizer, so the stitcher must know the asynchronous inputs.
set scan_flops SDFH
set async_inputs {core_rst_n ring_rst_n}
set main_clock core_clk

# Power grid
set rail_width 0.018
set strap_width_m5 0.12
# The top's M5 runs evenly at 3.6 um for each net. Each rail reaches M5 only through a single stack of vias at
# every strap of its net, and under the south band's densest cells these stacks and the rails between them took
# most of the drop. Closer straps would add via pads on M3 and M4, and M4 is the top's busiest layer.
set strap_pitch_m5 3.6
set strap_width_m6 0.288
set strap_pitch_m6 10.8
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set strap_width_top 1.6
set strap_pitch_top 10.8
# M9 carries no signals, so it comes at twice the density of M8. A lane's strap then reaches M9 over at most
# 2.7 um of M8, where it had up to 5.4 um.
set strap_pitch_m9_top 5.4
# Top: gap within each VDD and VSS pair on M8, and the offset of the VDD strap on M5 west of lane 0 from the core's
# west edge (the even M5 starts with VSS at 2.88 um and VDD at 4.68 um)
set strap_spacing_m8_top 1.1
set margin_offset_vdd_top 0.81
# The south band's rows reach M7 only through its own M5 and M6. With the regular straps (VSS at 5.4 and VDD at
# 10.8 um) these give the band an M6 strap about every 1.8 um, alternating, so that no cell is more than 1.8 um
# of M5 from a strap of each net. Offsets are from the core's bottom edge. At the 10.8 um pitch M6 crossed the band
# once for each net, which held 7 mV of the top's drop in r10.
set band_straps_m6_top {0.27 VDD 1.8 VSS 3.6 VDD 7.2 VDD 9.0 VSS 12.6 VSS}
# The refill stages sit at the band's bottom edge, below the band's M8 pair. An M8 strap there takes their VDD
# current to M9 from the band's lowest M6 strap.
set band_straps_m8_top {0.55 VDD}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# The lane's M5 and M6 straps come at 5.4 um, and its M6 carries the SRAMs' current to M7. M5 at 2.7 um took the
# SRAM clock buffers' drop down by 2 mV, but on the 69% outline it left the logic channels 823 router violations,
# so the buffers are placed between straps instead (flow/cts.tcl).
set lane_strap_pitch_m5 5.4
set lane_strap_pitch_m6 5.4
# Lane M7 straps along the register-file columns, and the lane's M5 straps across each SRAM. The first M5 strap
# is centred under the M7 strap (0.45 + 0.544 / 2), and with four straps a net the last one of the other net
# lands under the far M7 strap ((6.08 - 2 x 0.722) / 3.5).
set strap_gap_m7 4.0
set sram_strap_inset_m7 0.45
set sram_strap_width_m5 0.216
set sram_strap_pitch_m5 1.325
set sram_strap_offset_m5 0.722

# Placement
# On the top's outline the lane's cells need 0.74 of its free area
set place_density 0.76
# The top's bands hold its cells at about 0.73 of their free rows. At 0.70 the placer spread the load-store
# slices into the north band.
set top_place_density 0.80

# Reports
set report_paths 10
