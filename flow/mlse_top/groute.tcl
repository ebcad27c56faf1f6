source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
open_clocked_stage 9_cts {estimate_parasitics -placement}

set reports $::env(RESULTS_DIR)/reports
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $routing_adjustment
global_route -congestion_report_file $reports/10_groute_first.rpt -verbose
estimate_parasitics -global_routing
report_stage 10_groute_first

# repair on the global routes, and route again only the nets that the repairs touched
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/10_groute.rpt -verbose
estimate_parasitics -global_routing
report_stage 10_groute
report_tile_clocks 10_groute

check_constrained_clocked
check_supplies
save_stage 10_groute
