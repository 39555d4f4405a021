# placed timing at the one corner in CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_$::env(CORNERS).rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -format end >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_design_area >> $report

set channel [open $report]
puts [read $channel]
close $channel
