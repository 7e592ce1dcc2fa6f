# exu_cluster, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Clock edges
# Every clock pin, the SRAMs' included, is held to the edge that sign-off asks at the register clocks.
set_max_transition -clock_path 60 [all_clocks]

# Crossings between core_clk and ring_clk
# The two clocks are asynchronous and every crossing goes through a synchronizer or a word held stable by a
# request and acknowledge handshake. Each keeps the functional bound of one core_clk period (938 ps), since the
# layout is the same in both modes, and has no hold check, because the clocks have no phase relation.
set_max_delay 938 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Mode
# scan_en is held high while shifting, which also holds the lanes' unit clock gates open through their test pins.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Resets
# core_rst_n and ring_rst_n are asynchronous and each enters the first stage of its own synchronizer. The wire
# there is bounded to one period of that clock in shift, and hold is not checked because assertion and release
# come at any time.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_input_delay {*}$ring -max 5000 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Issue port and power manager, north edge
set_input_delay {*}$core -min 0 [get_ports {iss_valid iss_op[*]}]
set_input_delay {*}$core -max 375 [get_ports {iss_valid iss_op[*]}]
set_output_delay {*}$core -min 0 [get_ports {iss_ready iss_idle iss_err_valid iss_err_info[*] pm_pdn_req[*]}]
set_output_delay {*}$core -max 375 [get_ports {iss_ready iss_idle iss_err_valid iss_err_info[*] pm_pdn_req[*]}]

# Ring, north edge
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]

# Load-store links, south edge
set_input_delay {*}$core -min 0 [get_ports {lsu_ld_valid lsu_ld_data[*] lsu_ld_miss lsu_st_credit lsu_peer_up}]
set_input_delay {*}$core -max 420 [get_ports {lsu_ld_valid lsu_ld_data[*] lsu_ld_miss lsu_st_credit lsu_peer_up}]
set_output_delay {*}$core -min 0 [get_ports {lsu_ld_credit lsu_st_valid lsu_st_data[*] lsu_st_err lsu_link_up}]
set_output_delay {*}$core -max 420 [get_ports {lsu_ld_credit lsu_st_valid lsu_st_data[*] lsu_st_err lsu_link_up}]

# Refill pass-through, west to east
set_input_delay {*}$core -min 0 [get_ports {refill_in_data[*] refill_in_ctrl[*]}]
set_input_delay {*}$core -max 515 [get_ports {refill_in_data[*] refill_in_ctrl[*]}]
set_output_delay {*}$core -min 0 [get_ports {refill_out_data[*] refill_out_ctrl[*]}]
set_output_delay {*}$core -max 470 [get_ports {refill_out_data[*] refill_out_ctrl[*]}]

# Scan ports, north edge
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 2000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
