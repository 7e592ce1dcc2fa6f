# Starting places for the top's first global placement, by band
#
# The lanes fill the field between the top's two bands, and the placer's first, wire-length-only placement puts
# most cells over the field, from where spreading pushes each out to the north or the south band, whichever is
# nearer. At four lanes that split registers of one path between the bands: in the first placement of r22 the
# store's write pointer sat in the north band and its slices' write enables in the south band, and the path crossed
# the 111 um field five times (-484.7 ps at SS). Each register whose name matches top_seed_south starts in the south
# band and every other register in the north band, unless top_seed_north names it. A register of a lane's slice,
# a lane's load data or its store data starts under its lane, and the rest along the band. Each other cell takes
# the band that most of its neighbours have and the mean of their places, and all start spread over their band's
# rows, so that the placer only refines them.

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

# The lane that a register belongs to, or -1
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

proc seed_bands {south_patterns north_patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [to_microns [$core xMin]]
  set core_x1 [to_microns [$core xMax]]
  set core_y0 [to_microns [$core yMin]]
  set core_y1 [to_microns [$core yMax]]

  # The lanes' outlines, west to east, and the bands above and below them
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

  # Registers are anchors: their band from their names, and their x from their lane where they have one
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

  # Ports stand where the pin placer put them
  foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set port_x([$bterm getNet]) [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y([$bterm getNet]) [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Neighbours through nets of up to 32 pins; wider nets (resets, scan enable) say little of a place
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

  # Bands and x spread from the anchors, a round at a time, each cell taking the majority band and mean x of its
  # neighbours that have them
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

  # Places, spread over the band's rows and a few microns either way, by a fixed sequence so that runs repeat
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
}
