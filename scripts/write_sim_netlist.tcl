# Netlist of a layout for gate-level simulation, without physical-only cells
source flow/kit.tcl
source flow/settings.tcl
source flow/load_views.tcl

load_views -layout $::env(LAYOUT_DB)

set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $::env(SIM_NETLIST)
puts "write_sim_netlist: $::env(SIM_NETLIST) without [join $physical_only {, }]"
