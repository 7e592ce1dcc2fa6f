# Leakage recovery: the chosen swaps on a fresh copy of the routed start, which keeps every wire as it was
source flow/common.tcl
foreach lef [concat [kit_views $kit_dir lef] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(RECOVER_START)
set block [ord::get_db_block]

set swaps 0
set handle [open $level_dir/recover/swaps.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name lvt rvt
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lvt} {
    error "recover: $name is not a $lvt in the start"
  }
  set master [[ord::get_db] findMaster $rvt]
  if {$master eq "NULL"} {
    error "recover: no $rvt in the LEFs"
  }
  $inst swapMaster $master
  incr swaps
}
close $handle

save_stage 9_route
puts "recover: $swaps cells swapped to their RVT twins in $level_dir/9_route.odb"
