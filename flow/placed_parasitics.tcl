# Netlist and placement estimates of a placed level, which stand in for extraction until the level is routed
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $::env(THREADS)

foreach lef [kit_views $::env(KIT_DIR) lef] {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat [kit_views $::env(KIT_DIR) lib_SS] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(LAYOUT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
write_verilog -remove_cells $tap_cell $::env(OUT_NETLIST)
