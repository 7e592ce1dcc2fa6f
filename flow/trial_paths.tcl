# Worst paths of the trial top after its clock tree
source flow/route_common.tcl
set ::clock_tree_built 1
load_corners 7_cts {SS}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set out $::env(TRIAL_PATHS)

set handle [open $out w]
proc line {text} {
  puts $::handle $text
  puts "trial: $text"
}

line [format "SS core_clk register insertion mean %.1f" [mean_clock_arrival $main_clock SS]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin "[$inst getName]/$main_clock"
    line [format "SS %s at %.1f" $pin [clock_latency [get_pins $pin] SS]]
  }
}

# Dispatch decision into each lane
foreach lane {0 1 2 3} {
  set ends [get_pins -quiet "g_lane\\\[$lane\\\].seq_*/D"]
  if {![llength $ends]} {
    error "trial: no command registers of lane $lane"
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
  line [format "lane %d dispatch: worst setup %.1f ps, from %s to %s" $lane [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Load-store unit and refill stages
foreach {label pattern} {load-store u_lsu.* refill u_refill.*} {
  set ends [get_pins -quiet -hierarchical "$pattern/D"]
  if {![llength $ends]} {
    set ends [get_pins -quiet "$pattern/D"]
  }
  if {![llength $ends]} {
    error "trial: no registers match $pattern"
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
  line [format "%s: worst setup %.1f ps, from %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Output ports are reported too, since they lose what the top's tree adds to its registers' insertion.
foreach pattern {iss_* lsu_* refill_out_* pm_* ring_out_*} {
  set ports [get_ports -quiet $pattern]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  if {![llength $outputs]} {
    error "trial: no output ports match $pattern"
  }
  set path [lindex [find_timing_paths -to $outputs -path_delay max -group_path_count 1] 0]
  line [format "outputs %s: worst setup %.1f ps, at %s" $pattern [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
line [format "whole top: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $handle

report_checks -path_delay max -to [get_pins "g_lane\[*\].seq_valid*/D"] -group_path_count 4 -fields {fanout cap slew} \
  -format full_clock_expanded > [file rootname $out]_dispatch.txt
report_checks -path_delay max -group_path_count 20 -format end > [file rootname $out]_ends.txt
