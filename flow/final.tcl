# Fillers, final checks, and the final database, netlist and parasitics
source flow/route_common.tcl
set ::clock_tree_built 1
load_corners 9_route $routed_corners
set reports $level_dir/reports
set block [ord::get_db_block]
set figures {}

# Fillers
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Checks
check_placement -verbose

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

drt::check_drc -output_file $reports/final_drc.rpt
set handle [open $reports/final_drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "$reports/final_drc.rpt is not empty, but no marker was counted in it"
}
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
lappend figures "final: router rule check, $markers markers" "final: antenna violations $antennas"

# Cells and utilization, without fillers and taps
set physical [concat $filler_cells $tap_cell]
set cells 0
set cell_area 0.0
set macro_area 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master getName] in $filler_cells} {
    incr fillers
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_cell} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
lappend figures [format "final: %d cells of %.1f um2, %.1f%% of the core with the macros, and %d fillers" \
  $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $fillers]

# Bands' fill at the top: each band's cells against its rows, less the lanes' halo
set field_bottom {}
set field_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "exu_lane"} {
    set box [$inst getBBox]
    set field_bottom [expr {$field_bottom eq "" ? [$box yMin] : min($field_bottom, [$box yMin])}]
    set field_top [expr {$field_top eq "" ? [$box yMax] : max($field_top, [$box yMax])}]
  }
}
if {$field_bottom ne ""} {
  set south 0.0
  set north 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} {
      continue
    }
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[lindex [$inst getLocation] 1] < $field_bottom} {
      set south [expr {$south + $area}]
    } else {
      set north [expr {$north + $area}]
    }
  }
  set width [to_microns [$core dx]]
  set south_rows [expr {$width * ([to_microns [expr {$field_bottom - [$core yMin]}]] - $macro_halo)}]
  set north_rows [expr {$width * ([to_microns [expr {[$core yMax] - $field_top}]] - $macro_halo)}]
  lappend figures [format "final: bands' cells, north %.1f um2 (%.1f%% of its rows), south %.1f um2 (%.1f%%)" \
    $north [expr {100 * $north / $north_rows}] $south [expr {100 * $south / $south_rows}]]
}

set handle [open $reports/final.txt w]
puts $handle [join $figures "\n"]
close $handle
puts [join $figures "\n"]
if {$markers || $antennas} {
  error "final: $markers rule markers and $antennas antenna violations"
}

# Database and netlist
# Both are written before extraction, which drops the router's patches.
save_stage 10_final
write_verilog -remove_cells $physical $level_dir/10_final.v

# Parasitics
# The kit has one set of extraction rules, so every corner's file holds the same values.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/10_final_SS.spef
foreach corner {TT FF} {
  file copy -force $level_dir/10_final_SS.spef $level_dir/10_final_$corner.spef
}
