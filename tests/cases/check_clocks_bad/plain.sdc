# Small layout whose clock reaches one port register late (ps, fF)
create_clock -name clk -period 938 [get_ports clk]
set_input_delay -clock clk 300 [get_ports din]
set_output_delay -clock clk 300 [get_ports dout]
set_load 4 [get_ports dout]
