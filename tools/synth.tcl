# Synthesis of one level by gatesyn
lassign $argv level top netlist sdc threads rtl_list kit_dir macro_libs boxes defines
source flow/settings.tcl
source flow/kit.tcl
set out [file dirname $netlist]

proc read_list {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return $words
}

set_thread_count $threads

# Libraries: the cell list first, since it sets the units, then the macros
read_liberty {*}[kit_views $kit_dir lib_SS]
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells
read_lef {*}[kit_views $kit_dir lef]

# Registers pair by name with the RTL, and each stores its value, not the complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources; a hardened level below stands as its Liberty cell
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top $top {*}$define_options {*}[read_list $rtl_list]
foreach box $boxes {
  read_rtl -blackbox $box
}
link_design $top

read_sdc -read_dir /opt/signoff $sdc
synthesize

# Netlist and reports
write_netlist $netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
