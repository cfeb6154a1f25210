report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
source flow/clock_report.tcl
