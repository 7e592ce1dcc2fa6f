# Netlist of a level's layout, and its functional-mode copy for the equivalence check
source flow/common.tcl
source flow/route_settings.tcl
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "6_placed"}]
load_stage $stage

set block [ord::get_db_block]
set physical [concat $filler_cells $tap_cell]

# The final stage writes its own netlist
if {$stage eq "6_placed"} {
  write_verilog -remove_cells $physical $level_dir/6_placed.v
}

if {![info exists ::env(FUNCTIONAL_NETLIST)]} {
  return
}

# The stitcher ended some chains on a hardened block's scan_in pin instead of the top's own scan_in port.
# We give each such pin its port back, as the RTL wires it, because the block is compared at its pins.
set report [open $level_dir/reports/scan_chains.txt]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line] chain domain flops last end
  if {![regexp {^(.*)/([^/]+)$} $end -> inst_name pin_name]} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
}
close $report

# The chains' ends leave with the scan_out ports
foreach bterm [lmap bterm [$block getBTerms] {set bterm}] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $physical $::env(FUNCTIONAL_NETLIST)
