# Settings that break the layer targets
set signal_layers M2-M9
set clock_layers M4-M7
set pin_layers_h {M4 M6}
set pin_layers_v {M5 M9}
set power_layers {M8 M9}
set scan_flops SDFH
set async_inputs {core_rst_n ring_rst_n}
set main_clock core_clk
set core_margin 1.08
set top_band_north 8.64
set top_band_south 14.04
set top_lane_channel 2.16
set top_lane_gap 0.54
set place_density 0.76
