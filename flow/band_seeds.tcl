# Starting places of the top's cells, by band, for its first global placement

proc seed_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc seed_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Register's lane, or -1
proc seed_lane {name} {
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane] || [regexp {g_slice\[(\d+)\]} $name -> lane]} {
    return $lane
  }
  if {[regexp {^st_lane_data\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 32}]
  }
  if {[regexp {^st_lane_err\[(\d+)\]} $name -> lane]} {
    return $lane
  }
  return -1
}

# Left to the placer, spreading pushes each cell from over the lanes to the nearer band and splits the registers
# of one path between the bands. So every register starts in its band by name, under its lane where it has one, and
# every other cell starts in the band of most of its neighbours.
proc seed_bands {south_patterns north_patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [to_microns [$core xMin]]
  set core_x1 [to_microns [$core xMax]]
  set core_y0 [to_microns [$core yMin]]
  set core_y1 [to_microns [$core yMax]]

  # Lanes and bands
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend lanes [list [to_microns [$box xMin]] [to_microns [$box xMax]] [to_microns [$box yMin]] [to_microns [$box yMax]]]
    }
  }
  if {![llength $lanes]} {
    error "band_seeds: no lane in the top"
  }
  set lanes [lsort -real -index 0 $lanes]
  set field_y0 [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 2}]]
  set field_y1 [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 3}]]
  set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set band(S) [list $core_y0 [expr {$field_y0 - $::macro_halo - $row_height}]]
  set band(N) [list [expr {$field_y1 + $::macro_halo}] [expr {$core_y1 - $row_height}]]

  # Registers as anchors
  set cells {}
  set anchors 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    lappend cells $inst
    set name [seed_name $inst]
    if {[string first {$_} $name] < 0} {
      continue
    }
    if {[seed_matches $name $south_patterns] && ![seed_matches $name $north_patterns]} {
      set side($inst) S
    } else {
      set side($inst) N
    }
    set anchor($inst) 1
    incr anchors
    set lane [seed_lane $name]
    if {$lane >= 0} {
      if {$lane >= [llength $lanes]} {
        error "band_seeds: $name names lane $lane of [llength $lanes]"
      }
      lassign [lindex $lanes $lane] x0 x1
      set x($inst) [expr {($x0 + $x1) / 2}]
    }
  }
  if {!$anchors} {
    error "band_seeds: no register found"
  }

  # Port places
  foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set port_x([$bterm getNet]) [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y([$bterm getNet]) [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Neighbours through nets of up to 32 pins, since wider nets (resets, scan enable) say little about a place
  foreach inst $cells {
    set neighbours($inst) {}
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] > 32} {
        continue
      }
      foreach other $iterms {
        set peer [$other getInst]
        if {$peer ne $inst && [info exists neighbours($peer)]} {
          lappend neighbours($inst) $peer
        }
      }
      if {[info exists port_x($net)]} {
        lappend neighbours($inst) [list port $port_x($net) $port_y($net)]
      }
    }
  }

  # Neighbours' vote from the anchors
  set middle [expr {($field_y0 + $field_y1) / 2}]
  for {set round 0} {$round < 12} {incr round} {
    set changed 0
    foreach inst $cells {
      if {[info exists anchor($inst)] && [info exists x($inst)]} {
        continue
      }
      set votes(N) 0
      set votes(S) 0
      set sum 0.0
      set count 0
      foreach peer $neighbours($inst) {
        if {[llength $peer] == 3} {
          lassign $peer - px py
          incr votes([expr {$py > $middle ? "N" : "S"}])
          set sum [expr {$sum + $px}]
          incr count
          continue
        }
        if {[info exists side($peer)]} {
          incr votes($side($peer))
        }
        if {[info exists x($peer)]} {
          set sum [expr {$sum + $x($peer)}]
          incr count
        }
      }
      if {![info exists anchor($inst)] && $votes(N) + $votes(S) > 0} {
        set new [expr {$votes(S) > $votes(N) ? "S" : "N"}]
        if {![info exists side($inst)] || $side($inst) ne $new} {
          set side($inst) $new
          incr changed
        }
      }
      if {$count} {
        set new_x [expr {$sum / $count}]
        if {![info exists x($inst)] || abs($x($inst) - $new_x) > 0.5} {
          incr changed
        }
        set x($inst) $new_x
      }
    }
    if {!$changed} {
      break
    }
  }

  # With top_seed_cut the other cells take their bands from the fewest nets across the field (scripts/band_cut.py)
  # in place of the vote. The vote counts neighbours, not nets, and can leave a chain of gates on both sides.
  if {[info exists ::top_seed_cut] && $::top_seed_cut} {
    band_cut $cells [array get side] $middle
    array set side [band_cut_read $cells]
  }

  # Cells are spread over their band's rows by a fixed pseudo-random sequence, so that runs repeat.
  set state 12345
  set placed(N) 0
  set placed(S) 0
  foreach inst $cells {
    if {![info exists side($inst)]} {
      set side($inst) N
    }
    if {![info exists x($inst)]} {
      set x($inst) [expr {($core_x0 + $core_x1) / 2}]
    }
    set state [expr {(1103515245 * $state + 12345) % 2147483648}]
    set dx [expr {(double($state) / 2147483648 - 0.5) * 8.0}]
    set state [expr {(1103515245 * $state + 12345) % 2147483648}]
    lassign $band($side($inst)) y0 y1
    set y [expr {$y0 + double($state) / 2147483648 * ($y1 - $y0)}]
    set cx [expr {min(max($x($inst) + $dx, $core_x0), $core_x1 - 1.0)}]
    $inst setLocation [to_dbu $cx] [to_dbu $y]
    $inst setPlacementStatus PLACED
    incr placed($side($inst))
  }
  puts "band_seeds: $anchors registers as anchors, [llength $cells] cells seeded, $placed(N) in the north band and\
    $placed(S) in the south band after $round rounds"
  return [array get side]
}

# Graph for the band cut
# Nets of more than top_seed_cut_pins pins (resets, scan enable, clock enables) are left out, since they are
# buffered in trees of their own.
proc band_cut {cells sides middle} {
  set block [ord::get_db_block]
  set index 0
  foreach inst $cells {
    set number($inst) $index
    incr index
  }
  set graph [file join $::level_dir band_cut.graph]
  set out [open $graph w]
  puts $out "cells [llength $cells]"
  foreach {inst band} $sides {
    if {[info exists number($inst)] && [string first {$_} [seed_name $inst]] >= 0} {
      puts $out "anchor $number($inst) $band"
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] > $::top_seed_cut_pins || [llength $iterms] + [llength $bterms] < 2} {
      continue
    }
    set driver -
    set sinks {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[info exists number($inst)]} {
        set pin $number($inst)
      } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "band_cut: lane pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        set box [$inst getBBox]
        set pin [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? "S" : "N"}]
      } else {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend sinks $pin
      }
    }
    foreach bterm $bterms {
      set bpins [$bterm getBPins]
      if {![llength $bpins]} {
        error "band_cut: port [$bterm getName] is not placed"
      }
      set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
      set pin [expr {[to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] > $middle ? "N" : "S"}]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $pin
      } else {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] && [llength [lsort -unique [concat $sinks [list $driver]]]] >= 2} {
      puts $out "net $driver $sinks"
      incr nets
    }
  }
  close $out
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  exec $python scripts/band_cut.py $graph [file join $::level_dir band_cut.out]
  puts "band_cut: $nets nets among [llength $cells] cells"
}

proc band_cut_read {cells} {
  set handle [open [file join $::level_dir band_cut.out]]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $lines] != [llength $cells] + 3 || ![regexp {^fixed (\d+)$} [lindex $lines end-2] -> fixed] ||
      ![regexp {^moved (\d+)$} [lindex $lines end-1] -> moved] || ![regexp {^cut (\d+)$} [lindex $lines end] -> weight]} {
    error "band_cut: [llength $lines] lines for [llength $cells] cells, or no count of fixed and moved gates or cut"
  }
  set sides {}
  set count(N) 0
  set count(S) 0
  foreach inst $cells line [lrange $lines 0 end-3] {
    lassign $line number band
    lappend sides $inst $band
    incr count($band)
  }
  puts "band_cut: $fixed gates placed by their paths' ends, $moved moves to loads' or drivers' bands, $weight nets\
    cross the field, $count(N) cells in the north band and $count(S) in the south band"
  return $sides
}

# A region for each band holds every seeded cell in its band, because spreading pushes cells out of a band that
# is fuller than the target density and, with the field closed, into the other band. The south band's region
# leaves out the refill stages' own regions, since a cell belongs to one region only.
proc band_regions {sides bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lane_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend lane_boxes [$inst getBBox]
    }
  }
  set field_y0 [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
  set field_y1 [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMax}]]
  set halo [to_dbu $::macro_halo]
  set south_top [expr {$field_y0 - $halo}]
  set north_bottom [expr {$field_y1 + $halo}]

  # South band around the refill regions
  set taken {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] $south_top]
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys [expr {min($y0, $south_top)}] [expr {min($y1, $south_top)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set regions {}
  set boxes 0
  if {"S" in $bands} {
    set south [odb::dbRegion_create $block band_south]
    lappend regions $south
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set inside 0
        foreach box $taken {
          lassign $box tx0 ty0 tx1 ty1
          if {$x0 >= $tx0 && $x1 <= $tx1 && $y0 >= $ty0 && $y1 <= $ty1} {
            set inside 1
          }
        }
        if {!$inside} {
          odb::dbBox_create $south $x0 $y0 $x1 $y1
          incr boxes
        }
      }
    }
  }
  if {"N" in $bands} {
    set north [odb::dbRegion_create $block band_north]
    lappend regions $north
    odb::dbBox_create $north [$core xMin] $north_bottom [$core xMax] [$core yMax]
  }

  set count(N) 0
  set count(S) 0
  foreach {inst band} $sides {
    if {[$inst getRegion] ne "NULL" || $band ni $bands} {
      continue
    }
    [expr {$band eq "S" ? $south : $north}] addInst $inst
    incr count($band)
  }
  puts "band_seeds: $count(N) cells held in the north band and $count(S) in the south band ($boxes boxes) for\
    placement"
  return $regions
}
