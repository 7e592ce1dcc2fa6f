# Floorplan: outline from the synthesized area, macros, taps and pins
source flow/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $level
read_sdc $sdc_file

# Synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_object NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [to_microns [$site_object getWidth]]
set row_height [to_microns [$site_object getHeight]]
set lanes [lane_count]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Outline
# The top is 2:1 and holds the synthesized cells and SRAMs of both levels at the starting utilization. Its die
# height h solves (aspect h - 2 margin)(h - 2 margin) = core area, taken to the nearest row, since rounding up
# would add a whole row of die area. The lanes fill the field between the top's north and south bands, side by
# side with a channel between them, so the lane's outline follows from the top's.
proc top_outline {content_area} {
  set margin [snap $::core_margin $::row_height]
  set core_area [expr {$content_area / $::utilization}]
  set a $::aspect
  set b [expr {-2 * $margin * ($a + 1)}]
  set c [expr {4 * $margin * $margin - $core_area}]
  set height [expr {round((-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) / $::row_height) * $::row_height}]
  return [list [snap [expr {$a * $height}] $::site_width] $height]
}

if {$level eq "exu_lane"} {
  set content_area [expr {$cell_area + $macro_area}]
  set trial [open $::env(TOP_TRIAL_AREA)]
  regexp {area\s+([0-9.]+)} [read $trial] -> top_cell_area
  close $trial
  lassign [top_outline [expr {$top_cell_area + $lanes * $content_area}]] top_die_width top_die_height
  set top_margin [snap $core_margin $row_height]
  set field_width [expr {$top_die_width - 2 * $top_margin - ($lanes - 1) * $top_lane_channel - 2 * $top_lane_gap}]
  set field_height [expr {$top_die_height - 2 * $top_margin - $top_band_north - $top_band_south}]
  set core_width [expr {[snap_down [expr {$field_width / $lanes}] $site_width] - 2 * $core_margin}]
  set core_height [expr {$field_height - 2 * [snap $core_margin $row_height]}]
  set least_height [expr {$lane_band_north + $sram_column_height + 2 * $macro_halo}]
  if {$core_height < $least_height} {
    error "floorplan: lane core height [format %.2f $core_height] um leaves no room below the SRAM columns"
  }
} else {
  # The lane's floorplan has already derived the top's outline, from the same content
  set lane_master [[lindex $macros 0] getMaster]
  set lane_width [to_microns [$lane_master getWidth]]
  set lane_height [to_microns [$lane_master getHeight]]
  set lane_record [open $::env(LANE_FLOORPLAN)]
  set lane_floorplan [read $lane_record]
  close $lane_record
  set content_area [expr {$cell_area + $lanes * [dict get $lane_floorplan content_area]}]
  set margin [snap $core_margin $row_height]
  set core_width [expr {[dict get $lane_floorplan top_die_width] - 2 * $margin}]
  set core_height [expr {[dict get $lane_floorplan top_die_height] - 2 * $margin}]
  if {$lanes * $lane_width + ($lanes - 1) * $top_lane_channel > $core_width + 1e-6 ||
      $lane_height + $top_band_north + $top_band_south > $core_height + 1e-6} {
    error "floorplan: the lanes ([format %.3f $lane_width] x [format %.3f $lane_height] um) do not fit the top's field"
  }
}
set margin [snap $core_margin $row_height]
set core_height [snap $core_height $row_height]
set die_height [expr {$core_height + 2 * $margin}]
if {$level eq "exu_lane"} {
  set die_width [expr {[snap $core_width $site_width] + 2 * $margin}]
} else {
  set die_width [expr {$core_width + 2 * $margin}]
}
set core_width [expr {$die_width - 2 * $margin}]
set core_x $margin
set core_y $margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_tracks

# Macros
set core_top [expr {$core_y + $core_height}]
if {$level eq "exu_lane"} {
  # One column per bank with its copies stacked. Columns pair up around a logic channel: the west column is
  # mirrored so that both face the channel with their pins.
  set banks 0
  foreach inst $macros {
    if {![regexp {g_bank\[(\d+)\]\.g_copy\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank copy]} {
      error "floorplan: macro [$inst getName] is not a register-file copy"
    }
    set banks [expr {max($banks, $bank + 1)}]
  }
  set sram_width [to_microns [[[lindex $macros 0] getMaster] getWidth]]
  set sram_height [to_microns [[[lindex $macros 0] getMaster] getHeight]]
  set pairs [expr {($banks + 1) / 2}]
  set slot [expr {$core_width / $pairs}]
  set pair_width [expr {2 * $sram_width + $sram_channel}]
  set column_top [snap_down [expr {$core_top - $lane_band_north}] $row_height]

  # SRAM pins on tracks
  # The register file's signal pins sit on M4 at a pitch of two tracks, but not at the track grid's offset. Each copy
  # is moved down to the next position that puts its pins on tracks, since the router finds no access point to a
  # pin between tracks (DRT-0073). Only R0 and MY are used, which keep the pins' heights.
  set pin_residues {}
  foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} {
          error "floorplan: SRAM pin [$mterm getName] on [$layer getName], which is not a horizontal layer"
        }
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set tracks [$grid getGridY]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set pin_residues [expr {($centre - [lindex $tracks 0]) % $pitch}] $pitch
      }
    }
  }
  if {[dict size $pin_residues] != 1} {
    error "floorplan: SRAM signal pins at [dict size $pin_residues] different offsets from the tracks"
  }
  lassign $pin_residues pin_residue pin_pitch

  foreach inst $macros {
    regexp {g_bank\[(\d+)\]\.g_copy\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank copy
    set pair [expr {$bank / 2}]
    set pair_x [expr {$core_x + $pair * $slot + ($slot - $pair_width) / 2}]
    if {$bank % 2 == 0} {
      set x [snap_down $pair_x $site_width]
      set orientation MY
    } else {
      set x [snap [expr {$pair_x + $sram_width + $sram_channel}] $site_width]
      set orientation R0
    }
    set y [to_dbu [expr {$column_top - ($copy + 1) * $sram_height}]]
    set y [to_microns [expr {$y - ($y + $pin_residue) % $pin_pitch}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
} else {
  # Lanes west to east, all R0, above the south band
  set lane_y [snap [expr {$core_y + $top_band_south}] $row_height]
  set field_x [expr {$core_x + ($core_width - $lanes * $lane_width - ($lanes - 1) * $top_lane_channel) / 2}]

  # The lane's pins stand on its own vertical tracks. Each lane is moved west until they also stand on the top's,
  # since the router finds no access point to a pin between tracks (DRT-0073).
  set pin_offsets {}
  foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} {
          error "floorplan: lane pin [$mterm getName] on [$layer getName], which is not a vertical layer"
        }
        set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridX]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        dict set pin_offsets [expr {(([$box xMin] + [$box xMax]) / 2 - [lindex $tracks 0]) % $pitch}] $pitch
      }
    }
  }
  if {[dict size $pin_offsets] != 1} {
    error "floorplan: lane pins at [dict size $pin_offsets] different offsets from the tracks"
  }
  lassign $pin_offsets pin_offset pin_pitch
  foreach inst $macros {
    if {![regexp {g_lane\[(\d+)\]\.u_lane} [string map {\\ {}} [$inst getName]] -> index]} {
      error "floorplan: macro [$inst getName] is not a lane"
    }
    set x [to_dbu [snap_down [expr {$field_x + $index * ($lane_width + $top_lane_channel)}] $site_width]]
    while {($x + $pin_offset) % $pin_pitch} {
      set x [expr {$x - [to_dbu $site_width]}]
    }
    place_macro -macro_name [$inst getName] -location [list [to_microns $x] $lane_y] -orientation R0 -exact
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set halo [to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Refill stages
# The pass-through crosses the whole die in three register stages, and the placer would gather them anywhere
# between the two edges. Each stage gets a region in the south band, centred a sixth of the die from the west
# edge, in the middle and a sixth from the east edge, so that the hops between stages are a third of the die and
# those to the pins a sixth.
proc registers_after {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# Area of a cell once the scan swap has given each flop its scan twin
proc scanned_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster "${::scan_flops}x${size}_ASAP7_75t_$flavour"]
  }
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

if {$level eq "exu_cluster"} {
  set stage {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "refill_in_*" [$bterm getName]]} {
      lappend stage {*}[registers_after [$bterm getNet]]
    }
  }
  set stages {}
  foreach name {refill_west refill_middle refill_east} {
    lappend stages $stage
    set next {}
    foreach inst $stage {
      lappend next {*}[registers_after [[$inst findITerm QN] getNet]]
    }
    set stage [lsort -unique $next]
  }

  # The inverters between the last stage and the east pins join its region. Outside it they were placed in the
  # north band, and each output crossed the lanes twice.
  set outputs {}
  foreach inst [lindex $stages end] {
    set pending [list [[$inst findITerm QN] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend outputs [$iterm getInst]
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
  }
  lset stages end [concat [lindex $stages end] [lsort -unique $outputs]]

  # Each region is only as tall as its cells need, so that the load-store slices keep the rest of the band and
  # are not pushed into the north band.
  set band_top [expr {$lane_y - $macro_halo}]
  set width [expr {$core_width * $refill_region_share}]
  foreach name {refill_west refill_middle refill_east} centre {1 3 5} members $stages {
    set area 0.0
    foreach inst $members {
      set area [expr {$area + [scanned_area $inst]}]
    }
    set height [expr {min([snap [expr {$area / $refill_region_density / $width}] $row_height], $band_top - $core_y)}]
    set x0 [expr {$core_x + $core_width * $centre / 6.0 - $width / 2}]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $core_y] [to_dbu [expr {$x0 + $width}]] [to_dbu [expr {$core_y + $height}]]
    foreach inst $members {
      $region addInst $inst
    }
    puts "floorplan: [llength $members] refill cells in $name, [format %.1f $width] x [format %.2f $height] um"
  }

  # Channels
  # The channels beside and between the lanes carry the top's clock and power but no cells, so the rows there
  # are removed. Cells in the channels reach the bands through a few hundred vertical tracks, which overflowed
  # global route. A soft blockage would not do, since repair and legalization place buffers under it.
  set lane_top [expr {$lane_y + $lane_height}]
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[to_microns [$box yMin]] >= $lane_y - 1e-6 && [to_microns [$box yMax]] <= $lane_top + 1e-6} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: $removed rows beside the lanes removed"

  # The global placer sees no rows, only free room, so it can still move cells through the channels between the
  # bands. At four lanes timing pulled a few hundred cells from one band to the other that way (r22), and the
  # legalizer then set them in the far band's rows. A configuration can close the whole field to cells.
  if {[info exists top_field_blockage] && $top_field_blockage} {
    odb::dbBlockage_create [ord::get_db_block] [to_dbu $core_x] [to_dbu $lane_y] [to_dbu [expr {$core_x + $core_width}]] \
      [to_dbu $lane_top]
    puts "floorplan: field closed to cells from [format %.2f $lane_y] to [format %.2f $lane_top] um"
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc edge_range {edge from to} {
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}
set middle [expr {$die_width / 2}]
if {$level eq "exu_lane"} {
  set_io_pin_constraint -pin_names {core_clk} -region [edge_range top [expr {$middle - 1}] [expr {$middle + 1}]]
  set_io_pin_constraint -pin_names [get_ports {core_rst_n scan_* seq_* cg_en_*}] -region top:*
  set_io_pin_constraint -pin_names [get_ports {ld_* st_* err_*}] -region bottom:*
  # The lane's signals stay below M7, which the top crosses the lanes on, so its pins keep to M5.
  set pin_layers_v {M5}
} else {
  set quarter [expr {$die_width / 4}]
  set_io_pin_constraint -pin_names {core_clk ring_clk} -region [edge_range top [expr {$middle - 2}] [expr {$middle + 2}]]
  set_io_pin_constraint -pin_names [get_ports {core_rst_n ring_rst_n iss_* ring_in_* ring_out_* pm_pdn_req* scan_*}] \
    -region [edge_range top $quarter [expr {3 * $quarter}]]
  # Slice l of both buffers holds word w of every beat where w mod LANES = l, so each data pin goes under the
  # lane of its word.
  foreach inst $macros {
    regexp {g_lane\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index
    set box [$inst getBBox]
    set bits {}
    for {set bit 0} {$bit < 128} {incr bit} {
      if {($bit / 32) % $lanes == $index} {
        lappend bits "lsu_ld_data\[$bit\]" "lsu_st_data\[$bit\]"
      }
    }
    set_io_pin_constraint -pin_names [get_ports $bits] \
      -region [edge_range bottom [to_microns [$box xMin]] [to_microns [$box xMax]]]
  }
  set_io_pin_constraint -pin_names [get_ports {lsu_ld_valid lsu_ld_miss lsu_st_credit lsu_peer_up lsu_ld_credit lsu_st_valid lsu_st_err lsu_link_up}] \
    -region [edge_range bottom [expr {$middle - 10}] [expr {$middle + 10}]]

  # The refill bus keeps its bit order on both edges, within the south band that carries it. Its pins take
  # the same M4 and M6 tracks on both edges, spread evenly over the band.
  set refill_in {}
  set refill_out {}
  foreach group {data ctrl} width {256 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend refill_in "refill_in_${group}\[$bit\]"
      lappend refill_out "refill_out_${group}\[$bit\]"
    }
  }
  set band_top [expr {$lane_y - $macro_halo}]
  set slots {}
  foreach layer $pin_layers_h {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach y [$grid getGridY] {
      set y [to_microns $y]
      if {$y > $core_y && $y < $band_top} {
        lappend slots [list $y $layer]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $refill_in]
  if {[llength $slots] < $count} {
    error "floorplan: [llength $slots] tracks in the south band for $count refill pins"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] y layer
    place_pin -pin_name [lindex $refill_in $index] -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [lindex $refill_out $index] -layer $layer -location [list $die_width $y] -force_to_die_boundary
  }
}
# Pins may stand on neighbouring tracks, since the refill bus needs nearly every track of the south band.
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -corner_avoidance $core_margin \
  -min_distance 1 -min_distance_in_tracks

# Record
set record [open $level_dir/reports/floorplan.tcl w]
puts $record [list cell_area $cell_area macro_area $macro_area content_area $content_area \
  core_area [expr {$core_width * $core_height}] core_width $core_width core_height $core_height \
  die_width $die_width die_height $die_height \
  utilization [expr {$content_area / ($core_width * $core_height)}] lanes $lanes \
  south_band [expr {$level eq "exu_cluster" ? $lane_y - $core_y : 0}] \
  north_band [expr {$level eq "exu_cluster" ? $core_top - $lane_y - $lane_height : $lane_band_north}] \
  {*}[expr {$level eq "exu_lane" ? [list top_die_width $top_die_width top_die_height $top_die_height] : {}}]]
close $record
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, utilization [format %.1f [expr {100 * $content_area / ($core_width * $core_height)}]]%"

save_stage 1_floorplan
