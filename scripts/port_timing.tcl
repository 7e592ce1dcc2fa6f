# Port timing of a final layout at one corner, read as a timing model would give it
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
set_propagated_clock [all_clocks]

# The model's tables start at an ideal edge and at no load beyond the pin, so the ports are timed there.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_transition 0 [all_inputs]
set_load 0 $outputs

set out [open $::env(OUT) w]
puts $out "layout\t$::env(LAYOUT)"
puts $out "spef\t$::env(SPEF)"
puts $out "sdc\t$::env(SDC)"
puts $out "corner\t$corner"
foreach port [concat [all_inputs] $outputs] {
  puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

# Setup and hold at each input against each clock, from a zero input delay. The margin is what a register
# asks of the port: the path and the register's own time, less the clock's arrival there. Uncertainty is the
# parent's to add, so it is taken off here.
set_clock_uncertainty 0 [all_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      set end [worst -${edge}_from $port -to $clock -path_delay max]
      if {$end ne ""} {
        puts $out [format "check\tsetup\t%s\t%s\t%s\t%.3f" [get_full_name $port] $name $edge \
          [expr {$period - [get_property $end slack]}]]
      }
      set end [worst -${edge}_from $port -to $clock -path_delay min]
      if {$end ne ""} {
        puts $out [format "check\thold\t%s\t%s\t%s\t%.3f" [get_full_name $port] $name $edge \
          [expr {-[get_property $end slack]}]]
      }
    }
  }
}

# Clock to output. The model's arcs carry no derate, because the parent derates them as it does any cell's
# delay, so they are timed here with the derates taken off.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set end [worst -from $clock -${edge}_to $port -path_delay $delay]
        if {$end ne ""} {
          puts $out [format "arc\t%s\t%s\t%s\t%s\t%.3f" $delay [get_full_name $port] $name $edge \
            [get_property $end arrival]]
        }
      }
    }
  }
}
close $out
