# Timing of the routed level at the slow and fast corners, on extracted parasitics
source flow/route_common.tcl
set ::clock_tree_built 1
load_corners 9_route $routed_corners
set reports $level_dir/reports

# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/9_route.spef
foreach corner $routed_corners {
  read_spef -corner $corner $level_dir/9_route.spef
}

set lines [timing_summary "routed" $routed_corners]

# Clock arrival at every register, and at the registers on port paths
# scan_en is left out, because it reaches every scan flop.
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin direction] ne "input"} continue
  set instance [get_property $pin instance]
  foreach clock_pin [get_pins -of_objects $instance] {
    if {[get_property $clock_pin is_register_clock]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name $pin] $pin
  }
}
foreach corner $routed_corners {
  set mean [mean_clock_arrival $main_clock $corner]
  set worst 0
  foreach pin [dict values $port_registers] {
    set latency [clock_latency $pin $corner]
    if {$latency ne "" && abs($latency - $mean) > abs($worst)} {
      set worst [expr {$latency - $mean}]
    }
  }
  lappend lines [format "routed: %s insertion mean %.1f, %d port registers within %+.1f of it" \
    $corner $mean [dict size $port_registers] $worst]
}

set handle [open $reports/routed_timing.txt w]
puts $handle [join $lines "\n"]
close $handle

foreach corner $routed_corners {
  report_checks -corner $corner -path_delay max -group_path_count $report_paths -format end > $reports/routed_setup_ends_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count $report_paths -format end > $reports/routed_hold_ends_$corner.txt
}
report_checks -corner SS -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $reports/routed_setup_path.txt
report_checks -corner FF -path_delay min -fields {slew cap fanout} -format full_clock_expanded > $reports/routed_hold_path.txt
report_clock_skew > $reports/routed_skew.txt
report_clock_skew -hold >> $reports/routed_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.txt
