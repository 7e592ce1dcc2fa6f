# Scan flops in place of the plain flops, with their enables on scan_en
source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}

# DFFHQN has the scan flop's pins D, CLK and QN. Other flops may not stand in a netlist that is to be scanned.
# The scan flop has more pins, so each flop is built anew under its own name and in its own region.
set swapped 0
foreach inst [lmap inst [$block getInsts] {set inst}] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    set target [$db findMaster "${scan_flops}x${size}_ASAP7_75t_$flavour"]
    if {$target eq "NULL"} {
      error "scan_replace: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $target $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan_replace: [$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan_replace: $swapped flops swapped to $scan_flops"

save_stage 2_scan
