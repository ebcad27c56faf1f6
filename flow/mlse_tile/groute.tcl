source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_tile/config.tcl
source $::env(PNR_HOOKS)
open_clocked_stage 9_cts {estimate_parasitics -placement}

first_global_route 10_groute_first
repair_on_global_routes 10_groute repair_design_and_timing

check_constrained
check_supplies
save_stage 10_groute
