# Power grid
source flow/common.tcl
load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Lane columns
# The SRAMs draw nearly all of the lane's current, and M6 carries it only a few microns, so the lane's M7 straps
# follow the register-file columns instead of a fixed pitch. Each column gets one supply just inside each edge.
# A channel with room for a strap in its middle is bounded by one net and gets the other there. A narrower one
# is bounded by both nets, since the other would have to come across a whole column on M6. The top routes on M7
# between the straps, so no gap is under $strap_gap_m7.
if {$level eq "exu_lane"} {
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set other {VDD VSS VSS VDD}
  set straps {}
  set west_nets [dict create]
  set previous_east {}
  foreach west [lsort -integer [dict keys $columns]] {
    set east [[[lindex [dict get $columns $west] 0] getBBox] xMax]
    set west_x [expr {[to_microns $west] + $sram_strap_inset_m7}]
    set east_x [expr {[to_microns $east] - $sram_strap_inset_m7 - $strap_width_m7}]
    if {$previous_east eq ""} {
      set west_net VDD
    } else {
      set channel [expr {$west_x - $previous_east}]
      if {$channel >= 2 * $strap_gap_m7 + $strap_width_m7} {
        set west_net $east_net
        lappend straps [list [expr {$previous_east + ($channel - $strap_width_m7) / 2}] [dict get $other $east_net]]
      } else {
        set west_net [dict get $other $east_net]
      }
    }
    set east_net [dict get $other $west_net]
    lappend straps [list $west_x $west_net] [list $east_x $east_net]
    dict lappend west_nets $west_net {*}[dict get $columns $west]
    set previous_east [expr {$east_x + $strap_width_m7}]
  }
}

# Register-file grids
# The macro's supply pins are M4 bars across it, so M5 straps cross them. The outermost straps lie under the
# column's M7 straps, so that the bars near each edge go straight up, and each column starts with the net of its
# west M7 strap.
proc sram_grids {} {
  dict for {net instances} $::west_nets {
    set names {}
    foreach inst $instances {
      lappend names "^[regsub -all {\W} [$inst getName] {\\&}]\$"
    }
    define_pdn_grid -name sram_$net -voltage_domains CORE -macro -instances $names -halo [lrepeat 4 $::macro_halo]
    add_pdn_stripe -grid sram_$net -layer M5 -width $::sram_strap_width_m5 -pitch $::sram_strap_pitch_m5 \
      -offset $::sram_strap_offset_m5 -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    add_pdn_connect -grid sram_$net -layers {M4 M5}
    add_pdn_connect -grid sram_$net -layers {M5 M6}
  }
}

# Lane M6 offset
# A register-file macro takes its current from the rows of M6 that cross its M5 straps, two or three of each net
# at the lane's pitch depending on where its column starts. Each offset in steps of the M6 pitch is tried with the
# SRAM straps alone, and the one kept gives the macro with the fewest rows the most. Vias shorter than the M6
# strap, which pdngen fits where a strap ends, are not counted, since they come and go from one step to the next.
# The trial grids are partial, so their warnings of parts cut off and vias left out are silenced.
if {$level eq "exu_lane"} {
  set trial_messages {{PDN 110} {PDN 195} {PDN 259} {PSM 9098}}
  foreach message $trial_messages {
    suppress_message {*}$message
  }
  set pitch [to_dbu $lane_strap_pitch_m6]
  set best {}
  for {set offset 0} {$offset < $pitch} {incr offset [[[ord::get_db_tech] findLayer M6] getPitch]} {
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name trial -voltage_domains CORE
    add_pdn_stripe -grid trial -layer M6 -width $strap_width_m6 -pitch $lane_strap_pitch_m6 -offset [to_microns $offset]
    sram_grids
    pdngen -dont_add_pins
    set rows [dict create]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [[$via getBottomLayer] getName] ne "M5"
              || [[$via getBBox] getDY] < [to_dbu $strap_width_m6]} {
            continue
          }
          lassign [$box getViaXY] x y
          foreach inst $macros {
            set outline [$inst getBBox]
            if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
              dict set rows $inst $net $y 1
            }
          }
        }
      }
    }
    set fewest {}
    set total 0
    foreach inst $macros {
      foreach net {VDD VSS} {
        set count [expr {[dict exists $rows $inst $net] ? [dict size [dict get $rows $inst $net]] : 0}]
        set fewest [expr {$fewest eq "" ? $count : min($fewest, $count)}]
        incr total $count
      }
    }
    if {$best eq "" || $fewest > [lindex $best 0] || ($fewest == [lindex $best 0] && $total > [lindex $best 1])} {
      set best [list $fewest $total $offset]
    }
    pdngen -ripup
    pdngen -reset
  }
  foreach message $trial_messages {
    unsuppress_message {*}$message
  }
  lassign $best fewest total offset_m6
  puts "power: M6 offset [to_microns $offset_m6] um, at least $fewest M6 rows on each macro's straps of a net"
}

# Rails and straps over the standard cells
set_voltage_domain -name CORE -power VDD -ground VSS
if {$level eq "exu_lane"} {
  set top_layer M7
  set pitch_m5 $lane_strap_pitch_m5
  set pitch_m6 $lane_strap_pitch_m6
} else {
  set top_layer M9
  set pitch_m5 $strap_pitch_m5
  set pitch_m6 $strap_pitch_m6
  set offset_m6 [to_dbu [expr {$pitch_m6 / 2}]]
}
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $pitch_m5 -offset [expr {$pitch_m5 / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $pitch_m6 -offset [to_microns $offset_m6]
if {$level eq "exu_cluster"} {
  add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 2}]
} else {
  # The offset places a strap's centre line.
  set core [$block getCoreArea]
  foreach strap $straps {
    lassign $strap x net
    add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch [to_microns [$core dx]] \
      -offset [expr {$x + $strap_width_m7 / 2 - [to_microns [$core xMin]]}] -number_of_straps 1 -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule, so its pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
if {$level eq "exu_cluster"} {
  # The drop analysis takes each lane's current in at the middle of the lane's M7 straps. M8 therefore comes in
  # VDD and VSS pairs, placed so that one pair straddles that row, moved towards the rail whose straps carry more.
  set lane_box [[lindex $macros end] getBBox]
  set lane_middle [to_microns [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]]
  set core_bottom [to_microns [[$block getCoreArea] yMin]]
  set shift [expr {[info exists ::strap_shift_m8_top] ? $::strap_shift_m8_top : 0.0}]
  set pair_start [expr {$lane_middle - $core_bottom - ($strap_width_top + $strap_spacing_m8_top) / 2 + $shift}]
  set pair_offset [expr {fmod($pair_start, $strap_pitch_top)}]
  add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $strap_pitch_top -spacing $strap_spacing_m8_top \
    -offset [to_microns [to_dbu $pair_offset]]
  # A configuration may give M9 its own width, since its straps stand closer than M8's pairs
  set width_m9 [expr {[info exists ::strap_width_m9_top] ? $::strap_width_m9_top : $strap_width_top}]
  add_pdn_stripe -grid core -layer M9 -width $width_m9 -pitch $strap_pitch_m9_top \
    -offset [expr {$strap_pitch_m9_top / 2}]

  # The lanes cut M5 and M6, so the bands' cells reach M7 only through the bands' own M5 and M6
  foreach {offset net} $band_straps_m6_top {
    add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset $offset -nets $net \
      -number_of_straps 1
  }
  foreach {offset net} $band_straps_m8_top {
    add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $strap_pitch_top -offset $offset -nets $net \
      -number_of_straps 1
  }
  # Rows west of lane 0
  add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset $margin_offset_vdd_top \
    -nets VDD -number_of_straps 1

  add_pdn_connect -grid core -layers {M7 M8}
  # As for M6 to M7, the default via array between M8 and M9 breaks a rule.
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# Macros
if {$level eq "exu_lane"} {
  sram_grids
} else {
  # Each lane's supply pins are its M7 straps, which the top's M8 straps cross.
  set masters {}
  foreach inst $macros {
    lappend masters [[$inst getMaster] getName]
  }
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells [lsort -unique $masters] -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid lane -layers {M7 M8}
}
pdngen

# Vias onto the register-file bars
# The generated vias fill the 96 nm height of the macro's M4 supply bars, and the deck forbids M4 of an even number
# of minimum widths in height (M4.W.3). The kit's macro has no layout, so they stand alone in the GDS. Each one is
# redrawn with the same cuts, and under each cut a strip of M4 as tall as the cut (one minimum width) that reaches
# half a minimum width past its ends.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
set redrawn {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
        continue
      }
      set height 0
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $m4} {
          set height [$shape getDY]
        }
      }
      if {!$height || $height % $m4_width || $height / $m4_width % 2} {
        continue
      }
      set name [$via getName]_strips
      if {[set strips [$block findVia $name]] eq "NULL"} {
        set strips [odb::dbVia_create $block $name]
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq $m4} {
            continue
          }
          odb::dbBox_create $strips $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          if {[$layer getType] eq "CUT"} {
            odb::dbBox_create $strips $m4 [expr {[$shape xMin] - $m4_width / 2}] [$shape yMin] \
              [expr {[$shape xMax] + $m4_width / 2}] [$shape yMax]
          }
        }
      }
      lappend redrawn [list $swire $box $strips]
    }
  }
}
foreach item $redrawn {
  lassign $item swire box strips
  odb::dbSBox_create $swire $strips {*}[$box getViaXY] [$box getWireShapeType]
  odb::dbSBox_destroy $box
}
puts "power: [llength $redrawn] vias with M4 of an even number of minimum widths redrawn"

save_stage 3_power
