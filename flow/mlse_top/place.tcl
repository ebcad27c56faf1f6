source flow/common/flow.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
open_stage 7_stitch

estimate_parasitics -placement
repair_design
join_regions
finish_placement 8_placed

estimate_parasitics -placement
file mkdir $::env(RESULTS_DIR)/reports
report_worst_slack -max > $::env(RESULTS_DIR)/reports/placed_wns.txt
report_tns > $::env(RESULTS_DIR)/reports/placed_tns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock > $::env(RESULTS_DIR)/reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS_DIR)/reports/placed_hold.txt
