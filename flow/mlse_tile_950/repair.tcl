source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_tile_950/config.tcl
source $::env(PNR_HOOKS)
source $::env(GRADE_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/10_speed.odb
read_corner_spef $::env(RESULTS_DIR)/10_speed.spef
read_clocked_constraints
set_dont_use $::env(DONT_USE_CELLS)

repair_on_routes $repair_rounds $repair_setup_margin $repair_hold_margin $repair_utilisation \
  [list -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer]
check_routed_wiring

report_stage 11_route
check_constrained
check_supplies
save_stage 11_route
