source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/mlse_top/config.tcl
open_stage 4_pdn

swap_scan_registers scan_en

check_constrained
check_supplies
save_stage 5_scan
