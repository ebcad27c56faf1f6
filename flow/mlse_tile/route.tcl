source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_tile/config.tcl
source $::env(PNR_HOOKS)
open_clocked_stage 10_groute {estimate_parasitics -global_routing}

detailed_route -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer \
  -output_drc $::env(RESULTS_DIR)/reports/11_route_drc.rpt -verbose 1
check_routed_wiring

check_supplies
save_stage 11_route
