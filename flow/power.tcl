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
if {$level eq "exu_lane"} {
  set pitch_m5 $lane_strap_pitch_m5
  set pitch_m6 $lane_strap_pitch_m6
} else {
  set pitch_m5 $strap_pitch_m5
  set pitch_m6 $strap_pitch_m6
}
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $pitch_m5 -offset [expr {$pitch_m5 / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $pitch_m6 -offset [expr {$pitch_m6 / 2}]
if {$level eq "exu_cluster"} {
  add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 2}]
} else {
  # The SRAMs draw nearly all of the lane's current, and M6 carries it only a few microns, so the lane's M7 straps
  # follow the register-file columns instead of a fixed pitch. Each column gets one supply just inside each edge,
  # and every second column is mirrored, so that the wide channel between a facing pair is bounded by one net and
  # gets the other in its middle. The top routes on M7 between the straps, so no gap is under $strap_gap_m7.
  set block [ord::get_db_block]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend columns [list [to_microns [[$inst getBBox] xMin]] [to_microns [[$inst getBBox] xMax]]]
    }
  }
  set straps {}
  set previous_east {}
  set mirrored 0
  foreach column [lsort -unique -real -index 0 $columns] {
    set nets [expr {$mirrored ? {VSS VDD} : {VDD VSS}}]
    set mirrored [expr {!$mirrored}]
    lassign $column west east
    set west_x [expr {$west + $sram_strap_inset_m7}]
    set east_x [expr {$east - $sram_strap_inset_m7 - $strap_width_m7}]
    if {$previous_east ne ""} {
      set channel [expr {$west_x - $previous_east}]
      if {$channel >= 2 * $strap_gap_m7 + $strap_width_m7} {
        lappend straps [list [expr {$previous_east + ($channel - $strap_width_m7) / 2}] [lindex $nets 1]]
      }
    }
    lappend straps [list $west_x [lindex $nets 0]] [list $east_x [lindex $nets 1]]
    set previous_east [expr {$east_x + $strap_width_m7}]
  }
  set core [$block getCoreArea]
  foreach strap $straps {
    lassign $strap x net
    add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch [to_microns [$core dx]] \
      -offset [expr {$x - [to_microns [$core xMin]]}] -number_of_straps 1 -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule, so its pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
if {$level eq "exu_cluster"} {
  # The drop analysis takes each lane's current in at the middle of the lane's M7 straps. M8 therefore comes in
  # VDD and VSS pairs, placed so that one pair straddles that row.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set lane_box [$inst getBBox]
    }
  }
  set lane_middle [to_microns [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]]
  set core_bottom [to_microns [[$block getCoreArea] yMin]]
  set pair_offset [expr {fmod($lane_middle - $core_bottom - ($strap_width_top + $strap_spacing_m8_top) / 2, $strap_pitch_top)}]
  add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $strap_pitch_top -spacing $strap_spacing_m8_top \
    -offset [to_microns [to_dbu $pair_offset]]
  add_pdn_stripe -grid core -layer M9 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 2}]

  # The lanes cut M5 and M6, so the bands' cells reach M7 only through the bands' own M5 and M6. M5 comes at twice
  # the density of M6 there, so that a rail is never more than 2.7 um from a strap of its net.
  foreach {offset net} $band_straps_m6_top {
    add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset $offset -nets $net \
      -number_of_straps 1
  }
  add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset [expr {$strap_pitch_m5 / 4}] \
    -starts_with POWER
  # Rows west of lane 0
  add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset $margin_offset_vss_top \
    -nets VSS -number_of_straps 1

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
  # The register-file pins lie on M4 across the macro, so M5 straps cross it. The outermost straps lie under
  # the column's M7 straps, so that the bars near each edge go straight up.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width_m5 -pitch $sram_strap_pitch_m5 -offset $sram_strap_offset_m5
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
} else {
  # Each lane's supply pins are its M7 straps, which the top's M8 straps cross.
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid lane -layers {M7 M8}
}
pdngen

save_stage 3_power
