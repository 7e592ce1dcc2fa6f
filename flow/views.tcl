# Abstract and timing view of the placed level, one corner a session
source flow/common.tcl
set corner $::env(CORNER)
set sdc_file $::env(VIEWS_SDC)
load_stage 6_placed $corner
estimate_parasitics -placement

file mkdir $level_dir/views
write_timing_model -library_name ${level}_$corner $level_dir/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
}
