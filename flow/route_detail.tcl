# Detailed route on the global routes' guides
source flow/route_common.tcl
set ::clock_tree_built 1
load_corners 8_grt $repair_corners

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set reports $level_dir/reports

detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$route_options

set handle [open $reports/drc.rpt]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "$reports/drc.rpt is not empty, but no violation was counted in it"
}
puts "route: detailed route, $violations violations"
puts "route: antenna violations [check_antennas -report_file $reports/antenna.rpt]"

save_stage 9_route
