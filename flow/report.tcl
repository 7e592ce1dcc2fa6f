# Timing at placement, at the slow corner with the SDC's derates and uncertainty
source flow/common.tcl
load_stage 6_placed
estimate_parasitics -placement

set reports $level_dir/reports
report_wns > $reports/timing.txt
report_tns >> $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
report_tns -min >> $reports/timing.txt
report_design_area >> $reports/timing.txt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count $report_paths -format end > $reports/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
