source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/mlse_tile/config.tcl
source $::env(PNR_HOOKS)
open_stage 8_placed read_corner_libraries

build_clock_tree

repair_design_and_timing
estimate_parasitics -placement
report_stage 9_cts
report_enable_tree scan_en 9_cts

check_constrained
check_supplies
save_stage 9_cts
