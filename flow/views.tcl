# Timing view of the final level at one corner
source flow/common.tcl
set corner $::env(CORNER)
set sdc_file $::env(VIEWS_SDC)
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1
load_stage 10_final $corner
read_spef $level_dir/10_final_$corner.spef

file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
