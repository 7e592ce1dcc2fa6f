# Job file of one level for eqcheck
lassign $argv top sdc budget threads job
set libraries [lrange $argv 5 end]

# Clocks from the level's own constraints
set handle [open $sdc]
set clocks {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^create_clock .*\[get_ports (\w+)\]} $line -> port]} {
    lappend clocks $port
  }
}
close $handle
if {![llength $clocks]} {
  error "equiv_job: no clock in $sdc"
}

proc yaml_list {words} {
  return "\[[join [lmap word $words {format '%s' $word}] {, }]\]"
}

set handle [open $job w]
puts $handle "input_paths:"
puts $handle {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $handle {  - ['in/netlist.v', 'in/ref.v.boxes']}
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: [yaml_list $libraries]"
puts $handle "mode: replace"
puts $handle "golden_x: free"
puts $handle "coarse_cells: true"
puts $handle "clock: [yaml_list $clocks]"
puts $handle {hints: ['in/st']}

# Functional mode only, so the scan multiplexers and the clock gates' test pins stay off
puts $handle "constants: {scan_en: 0}"

# With several clocks the pulse guards must be off, which leaves glitches and crossings unchecked
if {[llength $clocks] > 1} {
  puts $handle "control_rule: off"
}

puts $handle "budget_wall_s: $budget"
puts $handle "threads: $threads"
puts $handle "report_json: report.json"
puts $handle "log_file: log.txt"
close $handle
