# Clock arrivals, clock-tree slews and utilization of a final layout, for one mode and one corner
source flow/settings.tcl
source flow/kit.tcl
source flow/load_views.tcl

set corner $::env(CORNER)
set layout $::env(LAYOUT)
set_thread_count $::env(THREADS)

# Views and layout
load_views -corner $corner -layout $layout

# Parasitics and constraints
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A driver without parasitics is allowed only where its net has no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "measure_clocks: report_parasitic_annotation not understood"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "measure_clocks: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}

set out [open $::env(OUT) w]
puts $out "layout\t$layout"
puts $out "spef\t$::env(SPEF)"
puts $out "sdc\t$::env(SDC)"
puts $out "corner\t$corner"
puts $out "unannotated\t[llength $bare]\t[join [lrange $bare 0 9] { }]"
puts $out "partially_unannotated\t$partial"

# Utilization: cells and macros over the core, without taps, fill and decaps
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $out [format "area\t%.3f\t%.3f\t%.3f\t%.3f" $core_area $cell_area $macro_area $physical_area]

# Clocks of the SDC
foreach clock [all_clocks] {
  puts $out [format "clock\t%s\t%.3f" [get_name $clock] [get_property $clock period]]
}

# Registers on port paths. Inputs held by case analysis carry no data, so they are left out, as are clocks.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} {
    lappend inputs $port
  }
}
set port_registers {}
if {[llength $inputs]} {
  foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
      if {[get_property $clock_pin is_register_clock]} {
        dict set port_registers [get_full_name $clock_pin] 1
      }
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name $pin] 1
  }
}

# Arrival at each register's clock pin from the edge that triggers it, midway between early and late
proc arrival {pin clock edge} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head [format "(%s %s) r " $clock [expr {$edge eq "rise" ? "^" : "v"}]]
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  lassign [string range $text [expr {$at + [string length $head]}] end] rise_pair - fall_pair
  foreach pair [list $rise_pair $fall_pair] {
    lassign [split $pair :] early late
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set edges [dict create rise [sta::time_sta_ui [lindex [$clock waveform] 0]] fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  dict for {edge origin} $edges {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set instance [get_property $pin instance]
      set kind register
      if {[[[$block findInst [get_full_name $instance]] getMaster] isBlock]} {
        set kind macro
      } elseif {[lsearch -exact [lmap output [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $output}] 1] >= 0} {
        set kind gate
      }
      set at [arrival $pin $name $edge]
      if {$at eq ""} {
        puts $out "unclocked\t$name\t[get_full_name $pin]"
        continue
      }
      set at_port [dict exists $port_registers [get_full_name $pin]]
      puts $out [format "register\t%s\t%s\t%s\t%s\t%.3f\t%d" $name $edge [get_full_name $pin] $kind [expr {$at - $origin}] $at_port]
    }
  }
}

# Slew at every pin of the clock network, clock ports included
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    set clocks [lmap clock [get_property $port clocks] {get_name $clock}]
    puts $out [format "slew\t%s\t%s\t%s\t%.3f\t%s" [get_full_name $port] port - [get_property $port slew_max] [join $clocks ,]]
  }
}
foreach instance [get_cells *] {
  foreach pin [get_pins -of_objects $instance] {
    if {![sta::is_clock $pin]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    puts $out [format "slew\t%s\t%s\t%s\t%.3f\t%s" [get_full_name $pin] [get_property $pin direction] \
      [get_full_name [get_property $instance liberty_cell]] [get_property $pin slew_max] [join $clocks ,]]
  }
}
close $out
