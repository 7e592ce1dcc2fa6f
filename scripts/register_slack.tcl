# Worst setup and hold slack at the data inputs of named registers, on a final layout at one corner
source flow/settings.tcl
source flow/kit.tcl
source flow/load_views.tcl

set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Views, layout, constraints and parasitics
load_views -corner $corner -layout $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# One line a register: the worst setup and hold slack at its D pin, in the SDC's unit (ps), and the setup path's start
set out [open $::env(OUT) w]
puts $out "register\tsetup_ps\thold_ps\tsetup_from"
foreach register $::env(REGISTERS) {
  set pins [get_pins -quiet "${register}*/D"]
  if {[llength $pins] != 1} {
    error "register_slack: [llength $pins] D pins match $register"
  }
  set setup [lindex [find_timing_paths -to $pins -path_delay max] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min] 0]
  if {$setup eq "" || $hold eq ""} {
    error "register_slack: $register is not timed"
  }
  puts $out [format "%s\t%.1f\t%.1f\t%s" $register [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]]]
}
close $out
