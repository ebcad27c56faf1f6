source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/mlse_tile_950/config.tcl
source $::env(PNR_HOOKS)
source $::env(GRADE_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/10_speed.odb
read_corner_spef $::env(RESULTS_DIR)/10_speed.spef
read_clocked_constraints
set_dont_use $::env(DONT_USE_CELLS)

set route_args [list -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer]
repair_on_routes $repair_rounds $repair_setup_margin $repair_hold_margin $repair_utilisation $route_args
check_routed_wiring

# pipeline registers that still launch late paths into the loop are clocked earlier, within the hold of what they
# launch, and the repair runs again on the new clocks
extract_spef $::env(RESULTS_DIR)/11_repaired.spef
read_corner_spef $::env(RESULTS_DIR)/11_repaired.spef
set advanced [advance_launch_clocks 0 $advance_margin $advance_input_slack $advance_hold_floor $advance_reach \
  $advance_fast_share]
if {[llength $advanced]} {
  route_nets_again $advanced 11_advance
  extract_spef $::env(RESULTS_DIR)/11_advanced.spef
  read_corner_spef $::env(RESULTS_DIR)/11_advanced.spef
  puts [format "clocks advanced: setup %.1f ps, hold at SS %.1f ps, at FF %.1f ps" [worst_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  repair_on_routes $repair_rounds $repair_setup_margin $repair_hold_margin $repair_utilisation $route_args
  check_routed_wiring
}

report_stage 11_route
check_constrained
check_supplies
save_stage 11_route
