# Release 1.1 ECO on release 1.0's routed top, before fill
source flow/route_common.tcl
set ::clock_tree_built 1
load_corners start $repair_corners
set block [ord::get_db_block]
set reports $level_dir/reports
set figures {}
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# The global router follows every edit from here on, and routes what changed when it ends
global_route -start_incremental

# Registers by their RTL names, which synthesis keeps
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

# A port's signal after the buffers that follow its pin, where it first reaches logic
proc port_signal {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set master [[[lindex $loads 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} break
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# New cells and nets. Each cell starts at the mean place of the cells on its inputs and output, and legalisation
# below moves it to the nearest free site.
set added {}
set touched {}

proc add_cell {name master inputs output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set xs {}
  set ys {}
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    if {![string match eco_* [$net getName]]} {
      lappend ::touched $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isOutputSignal]} {
        lappend xs [lindex [[$iterm getInst] getLocation] 0]
        lappend ys [lindex [[$iterm getInst] getLocation] 1]
      }
    }
  }
  if {[llength $output] == 2} {
    lassign $output load_inst load_pin
    set old [pin_net $load_inst $load_pin]
    [$load_inst findITerm $load_pin] disconnect
    lappend ::touched $old
    set net [odb::dbNet_create $::block "${name}_y"]
    [$load_inst findITerm $load_pin] connect $net
    lappend xs {*}[lrepeat 2 [lindex [$load_inst getLocation] 0]]
    lappend ys {*}[lrepeat 2 [lindex [$load_inst getLocation] 1]]
  } else {
    set net [odb::dbNet_create $::block "${name}_y"]
  }
  [$inst findITerm Y] connect $net
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $net
}

# 1. Power-down request from the second cycle of a sleep: the request register loads asleep_next & asleep. Its
# D input shares asleep_next with the asleep register, and the asleep register gives only its complement.
for {set unit 0} {$unit < 4} {incr unit} {
  set request [register "u_sleep.pm_pdn_req\[$unit\]"]
  set asleep [register "u_sleep.asleep\[$unit\]"]
  set asleep_next [pin_net $asleep D]
  if {[pin_net $request D] ne $asleep_next} {
    error "eco: pm_pdn_req\[$unit\] is not loaded from asleep_next"
  }
  set asleep_now [add_cell eco_asleep_$unit INVx1_ASAP7_75t_R [dict create A [pin_net $asleep QN]] {}]
  add_cell eco_pdn_req_$unit AND2x2_ASAP7_75t_R [dict create A $asleep_next B $asleep_now] [list $request D]
}

# 2. ID 0x0E12 in place of 0x0E11. Bits 0 and 1 of the node's answer register flip in a write or read of address
# 0x00 at node 0x11 (kind 0 or 1), outside reset. The output valid register loads ring_in_valid outside reset, so
# its D input stands for both terms.
set answer0 [register "u_ring.u_node.ring_out_data\[0\]"]
set answer1 [register "u_ring.u_node.ring_out_data\[1\]"]
set valid [pin_net [register u_ring.u_node.ring_out_valid] D]
foreach bit {16 17 18 19 20 21 22 23 24 25 26 27 28 29 31} {
  set data($bit) [port_signal "ring_in_data\[$bit\]"]
}
set zeros_low [add_cell eco_id_zeros_low OR5x1_ASAP7_75t_R \
  [dict create A $data(16) B $data(17) C $data(18) D $data(19) E $data(20)] {}]
set zeros_high [add_cell eco_id_zeros_high OR5x1_ASAP7_75t_R \
  [dict create A $data(21) B $data(22) C $data(23) D $data(25) E $data(26)] {}]
set zeros_kind [add_cell eco_id_zeros_kind OR3x1_ASAP7_75t_R [dict create A $data(27) B $data(29) C $data(31)] {}]
set ones [add_cell eco_id_ones AND3x1_ASAP7_75t_R [dict create A $data(24) B $data(28) C $valid] {}]
set zeros [add_cell eco_id_zeros NOR3x1_ASAP7_75t_R [dict create A $zeros_low B $zeros_high C $zeros_kind] {}]
set hit_n [add_cell eco_id_hit_n NAND2x1_ASAP7_75t_R [dict create A $zeros B $ones] {}]
add_cell eco_id_bit0 AND2x2_ASAP7_75t_R [dict create A [pin_net $answer0 D] B $hit_n] [list $answer0 D]
add_cell eco_id_bit1 AO21x1_ASAP7_75t_R [dict create A1 $zeros A2 $ones B [pin_net $answer1 D]] [list $answer1 D]

set touched [lsort -unique $touched]
lappend figures "eco: [llength $added] cells added, [llength $touched] nets with new pins"

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalisation of the new cells alone: every other cell is locked while it runs
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lappend figures [format "eco: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap dbu [$inst getLocation] {to_microns $dbu}]]
}

# Routing of the changed nets only. The touched nets lose their old wires, which ended on pins that they no
# longer have, and the router routes them and the new nets again from their guides.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$route_options

set handle [open $reports/eco_drc.rpt]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "$reports/eco_drc.rpt is not empty, but no violation was counted in it"
}
lappend figures "eco: detailed route, $violations violations"

set handle [open $reports/eco.txt w]
puts $handle [join $figures "\n"]
close $handle
puts [join $figures "\n"]
if {$violations} {
  error "eco: $violations router violations"
}

save_stage 9_route
