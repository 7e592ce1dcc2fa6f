# Netlist and placement estimates of a placed level, which stand in for extraction until the level is routed
source flow/settings.tcl
source flow/kit.tcl
source flow/load_views.tcl
set_thread_count $::env(THREADS)

load_views -corner SS -layout $::env(LAYOUT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
write_verilog -remove_cells $tap_cell $::env(OUT_NETLIST)
