# Power grid
source flow/common.tcl
load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the standard cells
if {$level eq "exu_lane"} {
  set top_layer M7
} else {
  set top_layer M9
}
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset [expr {$strap_pitch_m5 / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset [expr {$strap_pitch_m6 / 2}]
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule, so its pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
if {$level eq "exu_cluster"} {
  add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 2}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 2}]
  add_pdn_connect -grid core -layers {M7 M8}
  # As for M6 to M7, the default via array between M8 and M9 breaks a rule.
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# Macros
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
if {$level eq "exu_lane"} {
  # The register-file pins lie on M4 across the macro, so M5 straps cross it.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width $strap_width_m5 -pitch [expr {$strap_pitch_m5 / 5}] -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
} else {
  # Each lane's supply pins are its M7 straps, which the top's M8 straps cross.
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid lane -layers {M7 M8}
}
pdngen

save_stage 3_power
