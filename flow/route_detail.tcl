# Detailed route on the global routes' guides
source flow/route_common.tcl
set ::clock_tree_built 1
load_corners 8_grt $repair_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $level_dir/reports
set block [ord::get_db_block]

# SRAM pins onto tracks
# The floorplan leaves the SRAMs' M4 pins between the M4 tracks (DRT-0073), so their rows get track patterns of
# their own. They are laid after global route, which would count them as capacity.
set offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach pin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$pin getGeometry] 0] getTechLayer]
      lassign [$iterm getAvgXY] found x y
      dict set offsets [$layer getName] $y 1
    }
  }
}
dict for {name ys} $offsets {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set taken [lsort -unique [lmap track $tracks {expr {$track % $pitch}}]]
  set added [lsort -unique [lmap y [dict keys $ys] {expr {$y % $pitch}}]]
  foreach offset $added {
    if {$offset in $taken} continue
    set count [expr {([[$block getDieArea] yMax] - $offset) / $pitch + 1}]
    $grid addGridPatternY $offset $count $pitch
    puts "route: $name tracks added at offset [to_microns $offset] um, pitch [to_microns $pitch] um"
  }
}

detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$route_options

set handle [open $reports/drc.rpt]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "$reports/drc.rpt is not empty, but no violation was counted in it"
}
puts "route: detailed route, $violations violations"

save_stage 9_route
