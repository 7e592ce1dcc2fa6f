# Scan chains stitched by place, one clock domain to a chain
source flow/common.tcl
load_stage 4_global

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Port or register that feeds a data pin, through buffers and inverters, as {port NAME} or {register INST}
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [list register $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match "${scan_flops}*" [[$inst getMaster] getName]]} {
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan_stitch: no clock port behind [$inst getName]"
    }
    dict lappend domains $domain $inst
  }
}

# A register is a synchronizer's first stage when an asynchronous input or a register of another domain feeds it
set first_stages {}
dict for {domain insts} $domains {
  foreach inst $insts {
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "port" && $source in $async_inputs} {
      lappend first_stages $inst
    } elseif {$kind eq "register" && [$source findITerm CLK] ne "NULL"} {
      if {[clock_domain [$source findITerm CLK]] ne $domain} {
        lappend first_stages $inst
      }
    }
  }
}

# Chains: every other domain gets one, and the main clock's domain the rest
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set others [lsort [lsearch -all -inline -not -exact [dict keys $domains] $main_clock]]
set main_chains [expr {$chain_count - [llength $others]}]
if {$main_chains < 1 || ![dict exists $domains $main_clock]} {
  error "scan_stitch: $chain_count chains for domains [dict keys $domains]"
}

# Order by place: strips from west to east, one a chain, snaking north to south within each
set row [to_dbu 5.4]
set records {}
set chain 0
foreach domain [list $main_clock {*}$others] {
  set count [expr {$domain eq $main_clock ? $main_chains : 1}]
  set by_x {}
  foreach inst [dict get $domains $domain] {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
  }
  set insts [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
  set size [expr {int(ceil(double([llength $insts]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set keyed {}
    foreach inst [lrange $insts [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lassign [centre $inst] x y
      set band [expr {-$y / $row}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    # The last sort gives the main key, so the rows are sorted last. Sorted by x last, a chain jumps between
    # rows, 44 um a hop at the top.
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0 && [lindex $ordered $index] in $first_stages} {incr index -1} {}
    if {$index < 0} {
      error "scan_stitch: chain $chain holds only first stages"
    }
    if {$index != $last} {
      set moved [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $moved
    }
    lappend records [list $chain $domain $ordered]
    incr chain
  }
}

# Wiring
set report [open $level_dir/reports/scan_chains.txt w]
puts $report "chain domain flops last end"
foreach record $records {
  lassign $record chain domain ordered
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # A chain that the RTL hands to a hardened block at the top ends in that block's own chain
  set tail NULL
  foreach iterm [$in_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tail $iterm
      $iterm disconnect
    }
  }

  set previous $in_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  if {$tail ne "NULL"} {
    $tail connect $previous
    set end "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
  } else {
    set old [$out_port getNet]
    $out_port connect $previous
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set connected 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
            incr connected
          }
        }
        if {$connected == 0} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set end [$out_port getName]
  }
  puts $report [format "%d %s %d %s %s" $chain $domain [llength $ordered] [[lindex $ordered end] getName] $end]
}
close $report
puts "scan_stitch: [llength $records] chains, none ending on one of [llength $first_stages] synchronizer first stages"

save_stage 5_stitch
