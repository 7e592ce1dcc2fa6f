# Timing of the final level in one mode at the slow and fast corners, on each corner's extracted parasitics
source flow/route_common.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
load_corners 10_final $routed_corners
set reports $level_dir/reports
foreach corner $routed_corners {
  read_spef -corner $corner $level_dir/10_final_$corner.spef
}

set lines [timing_summary "final $mode" $routed_corners]

# Clock arrival at every register, and at the registers on port paths
# scan_en is left out, because it reaches every scan flop.
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
set port_registers {}
# Registers only, since a macro's clock pin (a lane's or an SRAM's) sits ahead of its own tree
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin direction] ne "input"} continue
  set instance [get_property $pin instance]
  if {[[sta::sta_to_db_inst $instance] isBlock]} continue
  foreach clock_pin [get_pins -of_objects $instance] {
    if {[get_property $clock_pin is_register_clock]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]
      && ![[sta::sta_to_db_inst [get_property $pin instance]] isBlock]} {
    dict set port_registers [get_full_name $pin] $pin
  }
}
# Only the main clock's registers count, since the mean is that clock's
dict for {name pin} $port_registers {
  with_output_to_variable text {report_arrival -scene [lindex $routed_corners 0] -digits 3 $pin}
  if {![string match "*($main_clock ^)*" $text]} {
    dict unset port_registers $name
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
  lappend lines [format "final $mode: %s insertion mean %.1f, %d port registers within %+.1f of it" \
    $corner $mean [dict size $port_registers] $worst]
}

set handle [open $reports/final_timing_$mode.txt w]
puts $handle [join $lines "\n"]
close $handle

foreach corner $routed_corners {
  report_checks -corner $corner -path_delay max -group_path_count $report_paths -format end > $reports/final_setup_ends_${mode}_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count $report_paths -format end > $reports/final_hold_ends_${mode}_$corner.txt
}
report_checks -corner SS -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $reports/final_setup_path_$mode.txt
report_checks -corner FF -path_delay min -fields {slew cap fanout} -format full_clock_expanded > $reports/final_hold_path_$mode.txt
report_clock_skew > $reports/final_skew_$mode.txt
report_clock_skew -hold >> $reports/final_skew_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$mode.txt
