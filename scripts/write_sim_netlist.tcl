# Netlist of a layout for gate-level simulation, without physical-only cells
source flow/kit.tcl
source flow/settings.tcl

foreach lef [kit_views $::env(KIT_DIR) lef] {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(LAYOUT_DB)

set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $::env(SIM_NETLIST)
puts "write_sim_netlist: $::env(SIM_NETLIST) without [join $physical_only {, }]"
