# Clock tree, SRAM clocks, insertion delay and timing repair at both corners
source flow/route_common.tcl
load_corners 6_placed $repair_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set block [ord::get_db_block]
set reports $level_dir/reports

# SRAM clock buffers
# Each SRAM's clock pins share a buffer at the pins, placed before the tree so that the tree builder sizes the nets
# that feed it and balances it with the registers. The buffers and their nets are dont_touch, because the tree
# builder resizes and removes cells put in by hand.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && "NULL" ni [lmap name $sram_clock_pins {$master findMTerm $name}]} {
    lappend srams $inst
  }
}
# The buffers draw the lane's largest cell currents, so each one stands midway between an M5 strap of each net,
# no more than 1.35 um of rail from either. Left at the pins, some were 5 um from a strap, where the macros' halo
# cuts the M5 straps. A seat counts only where the buffer, centred on it, clears the macro's halo.
set buffer_width [[[ord::get_db] findMaster $cts_sram_buffer] getWidth]
set halo [expr {[to_dbu $macro_halo] + $buffer_width / 2}]
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin] [$box yMax]]
}
proc strap_seats {y} {
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] > [$box getDY]} continue
        if {$y >= [$box yMin] && $y <= [$box yMax]} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set seats {}
  foreach first [lrange $straps 0 end-1] second [lrange $straps 1 end] {
    if {[lindex $first 1] ne [lindex $second 1]} {
      lappend seats [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    }
  }
  return $seats
}
foreach sram $srams {
  set pins [lmap name $sram_clock_pins {$sram findITerm $name}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set names [lmap pin $pins {string cat [$sram getName] / [[$pin getMTerm] getName]}]
  set seat ""
  foreach x [strap_seats $pin_y] {
    set free 1
    foreach keepout $keepouts {
      lassign $keepout x0 x1 y0 y1
      if {$x > $x0 && $x < $x1 && $pin_y >= $y0 && $pin_y <= $y1} {
        set free 0
      }
    }
    if {$free && ($seat eq "" || abs($x - $pin_x) < abs($seat - $pin_x))} {
      set seat $x
    }
  }
  if {$seat eq ""} {
    error "cts: no place between M5 straps near [$sram getName]"
  }
  set buffer [insert_buffer -buffer_cell $cts_sram_buffer -load_pins [get_pins $names] \
    -location [list [to_microns [expr {$seat - $buffer_width / 2}]] [to_microns $pin_y]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins $names]]
}
detailed_placement

# Tree
clock_tree_synthesis {*}$cts_options

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    lappend gates "[$inst getName] ([[$inst getMaster] getName], GCLK net with $sinks pins)"
  }
}
puts "cts: [llength $gates] clock gates"
foreach gate $gates {
  puts "cts:   $gate"
}

# Constraints again with the tree, so that port delays follow its mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Clock driver sizes
# The placement estimate reads long clock nets up to 8 ps short of their routed slew, so each tree buffer whose
# loads see more than the target is moved up one size, in up to three rounds.
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_sram* $name]} continue
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
      if {[get_property $pin direction] eq "input"} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew <= $cts_slew_target} continue
    regexp {^(BUF[^_]+)(_.*)$} [[$inst getMaster] getName] -> size flavour
    set step [lsearch $cts_buffer_sizes $size]
    if {$step < 0 || $step == [llength $cts_buffer_sizes] - 1} continue
    replace_cell $name [lindex $cts_buffer_sizes [expr {$step + 1}]]$flavour
    incr changed
  }
  if {$changed == 0} break
  incr upsized $changed
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $upsized clock buffers sized up for slew"

# Insertion delay
# The top drives each lane's clock pin early by the lane's tree, up to the limit that its own tree allows.
if {[dict exists $cts_insertion_limit $level]} {
  set limit [dict get $cts_insertion_limit $level]
  set insertion [mean_clock_arrival $main_clock SS]
  if {$insertion > $limit} {
    error "insertion delay [format %.1f $insertion] ps is over the limit of $limit ps"
  }
}

# Tree figures
set registers [all_registers -rise_clock [get_clocks $main_clock] -clock_pins -edge_triggered]
set macro_cells [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
set figures {}
foreach corner $repair_corners {
  set latencies {}
  foreach pin $registers {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell in $macro_cells || [string match ICG* $cell]} continue
    set latency [clock_latency $pin $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  set line [format "cts: %s insertion mean %.1f, registers %.1f to %.1f (spread %.1f)" \
    $corner [mean_clock_arrival $main_clock $corner] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
  if {[llength $srams]} {
    set sram_latencies [lmap sram $srams {clock_latency [get_pins [$sram getName]/[lindex $sram_clock_pins 1]] $corner}]
    append line [format ", SRAMs %.1f to %.1f" [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
  }
  lappend figures $line
}
set slowest 0.0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[sta::is_clock $pin] && [get_property $pin slew_max] > $slowest} {
    set slowest [get_property $pin slew_max]
    set slowest_pin [get_full_name $pin]
  }
}
lappend figures [format "cts: clock slew at most %.1f (%s)" $slowest $slowest_pin]
lappend figures {*}[timing_summary "cts: before repair" $repair_corners]

# Repair at both corners
# Setup repair skips its last steps, which may change the clock tree, so that port registers keep the tree's arrival.
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

lappend figures {*}[timing_summary "cts: after repair" $repair_corners]
set handle [open $reports/cts.txt w]
puts $handle [join $figures "\n"]
close $handle
puts [join $figures "\n"]
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt

save_stage 7_cts
