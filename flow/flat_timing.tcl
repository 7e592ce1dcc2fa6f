# Worst setup and hold per path group of the top, for one mode and one corner. KIND flat times each lane copy from
# the lane's own netlist and parasitics, KIND views from its timing view.
source flow/settings.tcl
source flow/kit.tcl
source flow/load_views.tcl

set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Libraries and netlists
load_views -lef 0 -corner $corner
read_verilog $::env(TOP_NETLIST)
set flat [expr {$::env(KIND) eq "flat"}]
if {$flat} {
  read_verilog $::env(LANE_NETLIST)
} else {
  foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
  }
}
link_design $::env(TOP)
set lanes [lmap cell [get_cells * -filter "ref_name == $::env(LANE_MODULE)"] {get_full_name $cell}]
if {![llength $lanes]} {
  error "flat_timing: no instance of $::env(LANE_MODULE) in $::env(TOP)"
}

# Parasitics: the top's own, then each lane copy's under its instance
read_spef $::env(TOP_SPEF)
if {$flat} {
  foreach instance $lanes {
    read_spef -path $instance $::env(LANE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "kind\t$::env(KIND)"
puts $out "corner\t$corner"
puts $out "sdc\t$::env(SDC)"
puts $out "top\t$::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts $out "lane\t[expr {$flat ? "$::env(LANE_NETLIST) $::env(LANE_SPEF)" : $::env(LANE_LIBS)}]"

# Drivers without parasitics by part of the block, leaving out those whose net has no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: report_parasitic_annotation not understood"
}
set parts [dict create top {}]
foreach instance $lanes {
  dict set parts $instance {}
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat_timing: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  set part top
  foreach instance $lanes {
    if {[string first "$instance/" $name] == 0} {
      set part $instance
    }
  }
  dict lappend parts $part $name
}
dict for {part names} $parts {
  puts $out "unannotated\t$part\t[llength $names]\t[join [lrange $names 0 4] { }]"
}
puts $out "partially_unannotated\t$partial"
puts $out "instances\t[llength [get_cells -hierarchical *]]"

# Worst path of each group
foreach {check delay} {setup max hold min} {
  with_output_to_variable text {report_checks -path_delay $delay -group_path_count 1 -format full -digits 3}
  set group ""
  set endpoint ""
  set paths 0
  foreach line [split $text "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} continue
    if {[regexp {^Path Group: (.+)$} $line -> group]} continue
    if {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      puts $out [format "slack\t%s\t%s\t%.3f\t%s" $check $group $slack $endpoint]
      incr paths
    }
  }
  if {$paths == 0} {
    error "flat_timing: no $check path reported"
  }
}
close $out
