# Leakage recovery on a routed level before fill: which LVT cells can take their RVT twins
# This session only decides. Extraction drops the router's patches from the database in memory, so the swaps are
# written as a list, which flow/recover_apply.tcl makes on a fresh copy of the start.
source flow/route_common.tcl
source flow/recover_settings.tcl
set start $::env(RECOVER_START)
set work $level_dir/recover
set reports $level_dir/reports
file mkdir $work $reports

# Views of the slow and fast corners
foreach lef [concat [kit_views $kit_dir lef] $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libraries {}
foreach corner {SS FF} {
  foreach lib [concat [kit_views $kit_dir lib_$corner] $::env(MACRO_LIBS_$corner)] {
    if {$lib ni [concat {*}[dict values $corner_libraries]]} {
      read_liberty $lib
    }
    dict lappend corner_libraries $corner $lib
  }
}

# Start, modes with the built tree's clocks, and the layout's parasitics
set ::clock_tree_built 1
read_db $start
foreach mode $recovery_modes {
  read_sdc -mode $mode constraints/$level/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work/start.spef
read_spef -name routed $work/start.spef
foreach mode $recovery_modes {
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner] -spef routed
  }
}

# Twins and their leakage at SS
set twins {}
set handle [open $::env(RECOVER_TWINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] lvt rvt lvt_ss rvt_ss
  dict set twins $lvt [list $rvt [expr {$lvt_ss - $rvt_ss}]]
}
close $handle

# Worst slack at any of the pins: slack_max for setup, slack_min for hold
proc pin_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A cell that passes a clock belongs to the tree. Clock pins carry the clock network's own slack, so a swap is
# judged at the data pins alone.
proc data_pins {inst} {
  return [lmap pin [get_pins -of_objects $inst] {expr {[get_property $pin clocks] eq "" ? $pin : [continue]}}]
}

proc cell_class {inst master} {
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if {[get_property $pin clocks] ne ""} {
      return clock
    }
  }
  if {[regexp $::recovery_sequential $master]} {
    return sequential
  }
  if {[regexp $::recovery_buffers $master]} {
    return "buffers and inverters"
  }
  return combinational
}

proc scene_figures {} {
  set figures {}
  foreach mode $::recovery_modes {
    dict set figures ${mode}_SS setup [worst_slack -max -scene ${mode}_SS]
    dict set figures ${mode}_FF hold [worst_slack -min -scene ${mode}_FF]
  }
  return $figures
}

# Standard cells' leakage at SS in uW: the total without the macros
proc leakage_ss {} {
  with_output_to_variable text {report_power -scene [lindex $::recovery_modes 0]_SS -digits 6}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
    error "recover: no Total or Macro line in the power report"
  }
  return [expr {($total - $macros) * 1e6}]
}

# Endpoint slack: register data pins and output ports, at their worst over the scenes
set endpoints [concat [all_registers -data_pins] [all_outputs]]
proc endpoint_slacks {} {
  set slacks {}
  foreach pin $::endpoints {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}

set before [scene_figures]
set before_slacks [endpoint_slacks]
set before_leakage [leakage_ss]
dict for {scene figures} $before {
  dict for {kind slack} $figures {
    puts [format "recover: start %s %s worst %.2f ps" $scene $kind $slack]
  }
}

# Cells that keep their flavour: the clock tree, and in the lane every cell on a path through its ports
set kept {}
if {$recovery_keep_port_paths} {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
  foreach inst [concat [get_fanout -from $inputs -only_cells -trace_arcs all] \
                  [get_fanin -to [all_outputs] -only_cells -trace_arcs all]] {
    dict set kept [get_full_name $inst] "port path"
  }
}

# Each LVT cell: its worst slack, and what its twin costs in place
set candidates {}
set lvt_cells 0
set measured [open $work/cells.tsv w]
puts $measured "instance\tmaster\tclass\tstatus\tsetup_ps\tadded_ps\thold_ps\tsaving_ss_pw"
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_L $master]} {
    continue
  }
  incr lvt_cells
  set name [get_full_name $inst]
  set class [cell_class $inst $master]
  set pins [data_pins $inst]
  set setup [pin_slack $pins slack_max]
  set hold [pin_slack $pins slack_min]
  if {![dict exists $twins $master]} {
    set status "no twin"
  } elseif {$class eq "clock"} {
    set status "clock tree"
  } elseif {[dict exists $kept $name]} {
    set status [dict get $kept $name]
  } else {
    set status candidate
  }
  set added ""
  set saving ""
  if {$status eq "candidate"} {
    lassign [dict get $twins $master] twin saving
    replace_cell $inst $twin
    set added [expr {$setup >= 1e29 ? 0.0 : $setup - [pin_slack $pins slack_max]}]
    replace_cell $inst $master
    lappend candidates [list $inst $name $master $twin $class $saving [expr {$saving / max($added, 0.1)}] $added]
  }
  puts $measured [join [list $name $master $class $status [format %.2f $setup] \
    [expr {$added eq "" ? "" : [format %.2f $added]}] [format %.2f $hold] $saving] "\t"]
}
close $measured
puts "recover: [llength $candidates] candidates measured"

# For the estimate ahead of a recovery: each endpoint's worst path at SS in each mode, with its candidates
if {[info exists ::env(RECOVER_MEASURE_ONLY)] && $::env(RECOVER_MEASURE_ONLY)} {
  set candidate_names {}
  foreach candidate $candidates {
    dict set candidate_names [lindex $candidate 1] 1
  }
  set handle [open $work/paths.tsv w]
  puts $handle "mode\tendpoint\tslack_ps\tcandidates"
  foreach mode $recovery_modes {
    foreach path_end [find_timing_paths -path_delay max -scenes ${mode}_SS -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      set names {}
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $candidate_names $name] && $name ni $names} {
          lappend names $name
        }
      }
      set slack [format %.2f [get_property $path_end slack]]
      puts $handle [join [list $mode [get_full_name [$path_end pin]] $slack [join $names " "]] "\t"]
    }
  }
  close $handle
  exit
}

# The data pins of the cells that a cell drives, whose other paths its output slew reaches too
proc load_pins {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction==output"]
  set pins {}
  foreach load [get_fanout -from $outputs -levels 1 -only_cells] {
    if {[get_full_name $load] ne "" && $load ne $inst} {
      lappend pins {*}[data_pins $load]
    }
  }
  return $pins
}

# Swaps, most leakage saved for each ps of added delay first. Each stands only if every path through the cell
# keeps the guard band at SS, the paths through the cells that it drives keep the guard band or what they had,
# and hold at its pins keeps the hold guard or what it had.
set swapped {}
set rejected 0
foreach candidate [lsort -real -decreasing -index 6 $candidates] {
  lassign $candidate inst name master twin class saving ratio added
  set pins [data_pins $inst]
  set setup [pin_slack $pins slack_max]
  if {$setup < 1e29 && $setup - $added < $recovery_guard} {
    incr rejected
    continue
  }
  set hold [pin_slack $pins slack_min]
  set loads [load_pins $inst]
  set load_floors {}
  foreach pin $loads {
    set slack [get_property $pin slack_max]
    lappend load_floors [expr {$slack eq "" ? -1e30 : min($recovery_guard, $slack) - 0.01}]
  }
  replace_cell $inst $twin
  set fails [expr {[pin_slack $pins slack_max] < $recovery_guard
                    || [pin_slack $pins slack_min] < min($hold, $recovery_hold_guard)}]
  foreach pin $loads floor $load_floors {
    if {$fails} {
      break
    }
    set slack [get_property $pin slack_max]
    set fails [expr {$slack ne "" && $slack < $floor}]
  }
  if {$fails} {
    replace_cell $inst $master
    incr rejected
    continue
  }
  lappend swapped [list $name $master $twin $class $saving]
}

# A slower slew can reach beyond the cells that a swapped cell drives. Every endpoint that ends below the guard
# band and below where it started gets back the LVT cells that drive its worst path or lie on it, until none does.
set swapped_names {}
foreach swap $swapped {
  dict set swapped_names [lindex $swap 0] $swap
}
set undone 0
for {set round 1} {$round <= 20} {incr round} {
  set culprits {}
  foreach pin $endpoints {setup hold} $before_slacks {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $setup eq "" || $slack >= min($recovery_guard, $setup) - 0.01} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
      foreach path_pin [[$path_end path] pins] {
        set path_inst [get_property $path_pin instance]
        set inputs [get_pins -of_objects $path_inst -filter "direction==input"]
        foreach driver [get_fanin -to $inputs -levels 1 -only_cells] {
          set name [get_full_name $driver]
          if {[dict exists $swapped_names $name]} {
            dict set culprits $name 1
          }
        }
        set name [get_full_name $path_inst]
        if {[dict exists $swapped_names $name]} {
          dict set culprits $name 1
        }
      }
    }
  }
  if {![dict size $culprits]} {
    break
  }
  foreach name [dict keys $culprits] {
    lassign [dict get $swapped_names $name] - master
    replace_cell [get_cells $name] $master
    dict unset swapped_names $name
    incr undone
  }
  puts "recover: round $round gave back [dict size $culprits] cells"
}
if {[dict size $culprits]} {
  error "recover: endpoints still below the guard band after $round rounds"
}
set swapped [dict values $swapped_names]

# The whole level against its start: no scene may lose setup below the guard band or below where it started, and
# no scene may lose hold below the hold guard or below where it started
set after [scene_figures]
set after_slacks [endpoint_slacks]
set after_leakage [leakage_ss]
set failures {}
dict for {scene figures} $after {
  dict for {kind slack} $figures {
    set start_slack [dict get $before $scene $kind]
    set floor [expr {$kind eq "setup" ? min($recovery_guard, $start_slack) : min($recovery_hold_guard, $start_slack)}]
    if {$slack < $floor - 0.001} {
      lappend failures [format "%s %s %.2f ps, below %.2f" $scene $kind $slack $floor]
    }
  }
}
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Swap list
set handle [open $work/swaps.tsv w]
foreach swap $swapped {
  puts $handle [join [lrange $swap 0 2] "\t"]
}
close $handle

# Report
set lines {}
lappend lines "recover: start $start"
lappend lines [format "recover: %d LVT cells, %d candidates, %d swapped, %d refused, %d given back at endpoints" \
  $lvt_cells [llength $candidates] \
  [llength $swapped] $rejected $undone]
foreach class {sequential clock "buffers and inverters" combinational} {
  set count [llength [lsearch -all -exact -index 3 $swapped $class]]
  lappend lines [format "recover: swapped %-22s %6d" $class $count]
}
lappend lines [format "recover: standard cells' leakage at SS %.3f uW before, %.3f uW after (%.1f%%)" \
  $before_leakage $after_leakage \
  [expr {100.0 * ($after_leakage - $before_leakage) / $before_leakage}]]
dict for {scene figures} $after {
  dict for {kind slack} $figures {
    lappend lines [format "recover: %s %s worst %.2f ps before, %.2f ps after" $scene $kind \
      [dict get $before $scene $kind] $slack]
  }
}

# Endpoint histograms over both modes
set bins {0 10 25 50 100 200}
foreach {label slacks} [list before $before_slacks after $after_slacks] {
  foreach kind {setup hold} offset {0 1} {
    set counts [lrepeat [expr {[llength $bins] + 1}] 0]
    foreach {setup hold} $slacks {
      set slack [expr {$offset ? $hold : $setup}]
      if {$slack eq "" || $slack >= 1e29} {
        continue
      }
      set bin 0
      foreach edge $bins {
        if {$slack < $edge} {
          break
        }
        incr bin
      }
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    lappend lines "recover: $kind endpoints $label, by slack (ps) <0 0-10 10-25 25-50 50-100 100-200 >=200: $counts"
  }
}
set violators [regexp -all -line {VIOLATED} $electrical]
lappend lines "recover: electrical violators after, $violators"

set handle [open $reports/recovery.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failures] || $violators} {
  error "recover: [join $failures {; }] electrical violators $violators"
}
