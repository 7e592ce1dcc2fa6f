# Clock trees of the top, with each lane's core_clk pin driven early by the lane's own insertion delay
source flow/route_common.tcl
load_corners 6_placed $repair_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $cts_wire_layer
set block [ord::get_db_block]
set reports $level_dir/reports

# Lane insertion delay
# The lane's timing views give its tree as the min and max clock-tree paths of its clock pin. We take their midpoint,
# as the lane's own report does, at the slew that the pin sees.
proc liberty_table {text pin kind} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "cts_top: no pin $pin in the lane's Liberty"
  }
  set rest [string range $text $start end]
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\x7B\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $rest -> template values]} {
    error "cts_top: no $kind table for $pin in the lane's Liberty"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\x7B[^\x7D]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "cts_top: no template $template in the lane's Liberty"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set lane_trees {}
foreach corner $repair_corners {
  set lib [lsearch -inline -glob $::env(MACRO_LIBS_$corner) *exu_lane_$corner.lib]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  dict set lane_trees $corner [list [liberty_table $text $main_clock min_clock_tree_path] \
    [liberty_table $text $main_clock max_clock_tree_path]]
}

proc lane_insertion {name corner} {
  lassign [dict get $::lane_trees $corner] early late
  set slew [get_property [get_pins $name] slew_max]
  return [expr {([interpolate $early $slew] + [interpolate $late $slew]) / 2}]
}

proc driver_inst {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "cts_top: no driver for [[$iterm getInst] getName]"
}

# Lane clock pins off the tree
# The tree builder would balance each lane's pin with the top's registers and ignores a latency set on it.
set lane_pins {}
set lane_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $main_clock]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts_top: lane [$inst getName] has no $main_clock pin on a net"
    }
    lappend lane_pins $iterm
    lappend lane_masters [[$inst getMaster] getName]
    $iterm disconnect
  }
}
puts "cts: [llength $lane_pins] lane clock pins taken off the tree"

# Trees
clock_tree_synthesis {*}$cts_options

set root [$block findNet $main_clock]
foreach iterm $lane_pins {
  $iterm connect $root
}
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc lane_pin_names {} {
  return [lmap iterm $::lane_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Each lane pin gets a buffer of its own at the pin, fed from the clock port
foreach iterm $lane_pins name [lane_pin_names] index [lsearch -all $lane_pins *] {
  lassign [$iterm getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell $cts_lane_buffer -load_pins [get_pins $name] \
    -location [list [to_microns $pin_x] [expr {[to_microns $pin_y] + 2 * $macro_halo}]] \
    -buffer_name clkbuf_lane$index -net_name clknet_lane$index
}

# One buffer beside the clock port drives both lanes' branches, so that the port's own net stays short
set port_box [[$block findBTerm $main_clock] getBBox]
insert_buffer -buffer_cell $cts_lane_buffer -load_pins [get_pins [lmap iterm $lane_pins {
    string cat [[driver_inst $iterm] getName] /A
  }]] -location [list [to_microns [$port_box xMin]] [expr {[to_microns [$port_box yMin]] - 2 * $macro_halo}]] \
  -buffer_name clkbuf_lanes -net_name clknet_lanes

# A lane farther from that buffer than the repeat distance gets a repeater halfway, since at four lanes one net to
# the outer lanes' buffers broke the clock slew limit
if {[info exists cts_lane_repeat_distance]} {
  foreach iterm $lane_pins index [lsearch -all $lane_pins *] {
    set buffer [driver_inst $iterm]
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found buffer_x buffer_y
    lassign [[[driver_inst $input] findITerm Y] getAvgXY] found source_x source_y
    set distance [to_microns [expr {abs($buffer_x - $source_x)}]]
    if {$distance > $cts_lane_repeat_distance} {
      insert_buffer -buffer_cell $cts_lane_buffer -load_pins [get_pins "[$buffer getName]/A"] \
        -location [list [to_microns [expr {($buffer_x + $source_x) / 2}]] [to_microns $buffer_y]] \
        -buffer_name clkbuf_repeat$index -net_name clknet_repeat$index
      puts [format "cts: repeater halfway to %s, %.1f um from the buffer beside the pin" [$buffer getName] $distance]
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach name [lane_pin_names] {
  puts [format "cts: %s at %.1f before any pad" $name [clock_latency [get_pins $name] SS]]
}

# Lane arrival against the top's registers
# The top's tree is padded at its root until it is at least as late as the lanes' trees behind their buffers, and
# then each lane's chain grows until its registers meet the top's mean.
proc lane_offsets {corner} {
  set mean [mean_clock_arrival $::main_clock $corner]
  return [lmap name [lane_pin_names] {
    set pin [get_pins $name]
    expr {[clock_latency $pin $corner] + [lane_insertion $name $corner] - $mean}
  }]
}

set entry [lmap iterm [$root getITerms] {
  expr {[string match clkbuf_lane* [[$iterm getInst] getName]] ? [continue] : $iterm}
}]
set pads 0
while {[tcl::mathfunc::max {*}[lane_offsets SS]] > $cts_insertion_tolerance} {
  if {$pads == $cts_root_pad_limit} {
    error "cts_top: lanes still [format %.1f [tcl::mathfunc::max {*}[lane_offsets SS]]] ps late after $pads root pads"
  }
  set names [lmap iterm $entry {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $cts_pad_buffer -load_pins [get_pins $names] -buffer_name clkbuf_pad -net_name clknet_pad
  set entry [list [[driver_inst [lindex $entry 0]] findITerm A]]
  incr pads
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $pads buffers at the root of the top's tree"

foreach name [lane_pin_names] index [lsearch -all $lane_pins *] {
  set added 0
  while {[lindex [lane_offsets SS] $index] < -$cts_insertion_tolerance} {
    if {$added == $cts_pad_limit} {
      error "cts_top: $name still [format %.1f [lindex [lane_offsets SS] $index]] ps early after $added buffers"
    }
    insert_buffer -buffer_cell $cts_pad_buffer -load_pins [get_pins $name] -buffer_name clkbuf_lane${index}_ \
      -net_name clknet_lane${index}_
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $added more buffers before $name"

  # A pad moves the lane by a whole buffer delay, so the last buffer takes the size that brings it nearest the mean
  set last [driver_inst [lindex $lane_pins $index]]
  set best ""
  foreach cell $cts_trim_buffers {
    replace_cell [$last getName] $cell
    estimate_parasitics -placement
    set offset [lindex [lane_offsets SS] $index]
    if {[info exists cts_trim_slew] && [get_property [get_pins $name] slew_max] > $cts_trim_slew} {
      continue
    }
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $cell
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    error "cts_top: no buffer before $name keeps its slew under $cts_trim_slew ps"
  }
  replace_cell [$last getName] $best
  puts "cts: [$last getName] before $name is a $best"
}
detailed_placement
estimate_parasitics -placement

# Tree figures
proc tree_figures {label} {
  set lines {}
  foreach corner $::repair_corners {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set latencies {}
      foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {[get_property [get_property $pin instance] ref_name] in $::lane_masters} continue
        set latency [clock_latency $pin $corner]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      lappend lines [format "cts: %s %s %s insertion mean %.1f, %d registers %.1f to %.1f (spread %.1f)" $label $corner \
        $clock [mean_clock_arrival $clock $corner] [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
        [tcl::mathfunc::max {*}$latencies] [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
    }
    foreach name [lane_pin_names] offset [lane_offsets $corner] {
      lappend lines [format "cts: %s %s %s at %.1f, lane tree %.1f, lane registers %+.1f from the top's mean" $label \
        $corner $name [clock_latency [get_pins $name] $corner] [lane_insertion $name $corner] $offset]
    }
  }
  return $lines
}

set figures [tree_figures "before repair"]
lappend figures {*}[timing_summary "cts: before repair" $repair_corners]

# Repair at both corners
# Setup repair skips its last steps, which may change the clock tree, so that port registers keep the tree's arrival.
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

lappend figures {*}[tree_figures "after repair"]
lappend figures {*}[timing_summary "cts: after repair" $repair_corners]
set handle [open $reports/cts.txt w]
puts $handle [join $figures "\n"]
close $handle
puts [join $figures "\n"]
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt

save_stage 7_cts
