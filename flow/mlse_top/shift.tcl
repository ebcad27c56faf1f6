source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
open_clocked_stage 10_groute {estimate_parasitics -global_routing}

# in scan shift the apb registers take clk through the clock mux, a branch of the tree that the functional constraints
# never compare with the rest, and both resets are plain inputs. Chain links into those registers and the reset
# synchronisers get their hold delay here, on the global routes, from the shift constraints
report_stage 10_shift_first
repair_on_global_routes 10_shift repair_hold

check_constrained_clocked
check_supplies
save_stage 10_shift
