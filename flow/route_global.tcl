# Global route on the signal layers, with repair on the routes' parasitics
source flow/route_common.tcl
set ::clock_tree_built 1
load_corners 7_cts $repair_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set reports $level_dir/reports

# Without -allow_congestion the router stops on overflow, and no database is saved for detailed routing. A
# configuration that allows it has its overflow reported, and its record says so.
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  set congestion_options {-allow_congestion}
} else {
  set congestion_options {}
}
global_route -congestion_report_file $reports/$congestion_report -verbose {*}$congestion_options
if {[llength $congestion_options]} {
  puts "route: global overflow allowed, [congestion_edges $reports/$congestion_report] gcell edges over capacity"
} else {
  puts "route: global overflow 0"
}
estimate_parasitics -global_routing
set figures [timing_summary "route: global, before repair" $repair_corners]

# Repair on global routes
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/$congestion_report {*}$congestion_options
if {[llength $congestion_options]} {
  puts "route: global after repair, [congestion_edges $reports/$congestion_report] gcell edges over capacity"
}
estimate_parasitics -global_routing

lappend figures {*}[timing_summary "route: global, after repair" $repair_corners]

# Antennas
# The kit has no diode cell, so only metal bridges can mend a violation. Its technology LEF states no antenna
# rules, so on ASAP7 the check finds nothing.
repair_antennas -jumper_only
lappend figures "route: global antenna violations [check_antennas -report_file $reports/antenna_global.rpt]"

set handle [open $reports/route_global.txt w]
puts $handle [join $figures "\n"]
close $handle
puts [join $figures "\n"]

save_stage 8_grt
