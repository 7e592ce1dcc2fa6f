# Leakage of each instance of a level's netlist at one corner, with the connections that find its clock tree
source flow/settings.tcl
source flow/kit.tcl
source flow/load_views.tcl

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set out [open $::env(OUT) w]

# Views, and what they hold
load_views -corner $corner
foreach lib [concat [kit_views $::env(KIT_DIR) lib_$corner] $::env(MACRO_LIBS)] {
  puts $out "liberty\t$lib"
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "lef\t[$master getName]"
  }
}

# The masters are written before the link, so that a cell that no view gives is named even when the link fails.
flush $out

# Netlist
read_verilog $::env(NETLIST)
link_design $::env(MODULE)
set block [ord::get_db_block]

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $out "port\t[$bterm getName]\t[$net getName]"
  }
}

# Macro outputs
# A macro's Liberty gives its outputs no function, so the engine leaves them without a state, and a cell that
# one drives gets no leakage at all. They take the default of the inputs instead (a duty of 0.5).
set macro_outputs {}
foreach inst [get_cells *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macro_outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
}
if {[llength $macro_outputs]} {
  set_power_activity -pins $macro_outputs -activity 0.1 -duty 0.5
}

# Instances, with the leakage at the default state probabilities in watts
set scene [sta::cmd_scene]
set masters [dict create]
set count 0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  dict set masters [$master getName] $master
  set linked [expr {[$inst liberty_cell] ne "NULL"}]
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  puts $out "instance\t$name\t[$master getName]\t$linked\t$leakage"
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $out "term\t[$net getName]\t$name\t[[$iterm getMTerm] getName]"
    }
  }
  incr count
}

# Cell inputs that still have no state
set stateless 0
set first ""
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[lindex [get_property $pin activity] 2] eq "unknown"} {
      incr stateless
      if {$first eq ""} {
        set first [get_full_name $pin]
      }
    }
  }
}
puts $out "stateless\t$stateless\t$first"

# Masters in use, with their LEF class and pin directions
dict for {name master} $masters {
  puts $out "master\t$name\t[$master getType]"
  foreach mterm [$master getMTerms] {
    puts $out "pin\t$name\t[$mterm getName]\t[$mterm getIoType]"
  }
}

# The database must hold the instances that the timing engine counted
set placed [llength [$block getInsts]]
if {$placed != $count} {
  error "leakage: the database holds $placed instances, the timing engine $count"
}
puts $out "end\t$count"
close $out
