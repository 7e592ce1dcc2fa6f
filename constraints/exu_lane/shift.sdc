# exu_lane, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Clock edges
# Every clock pin, the SRAMs' included, is held to the edge that sign-off asks at the register clocks.
set_max_transition -clock_path 60 [all_clocks]

# Mode
# scan_en is held high while shifting, which also holds the unit clock gates open through their test pins.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macro has a typical view only, so it takes 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Ports to and from the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_input_delay {*}$core -max 300 [all_inputs -no_clocks]
set_output_delay {*}$core -min 0 [all_outputs]
set_output_delay {*}$core -max 300 [all_outputs]

# Scan ports
set_input_delay {*}$core -max 2000 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
