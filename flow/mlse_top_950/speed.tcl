source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/mlse_top_950/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
source $::env(GRADE_PNR_HOOKS)
read_corner_libraries
read_db $::env(RELEASED_DB)
read_corner_spef $::env(RELEASED_SPEF)
read_clocked_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage 11_released

set swapped [swap_to_slvt $slvt_setup_slack $slvt_hold_floor $slvt_share_limit]
remove_fillers
if {[worst_slack -max -corner slow] < $repair_setup_margin} {
  repair_on_routes $repair_rounds $repair_setup_margin $repair_hold_margin $repair_utilisation \
    [list -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer]
  check_routed_wiring
}

set file [open $::env(RESULTS_DIR)/reports/11_eco_changes.txt w]
puts $file "slvt for lvt [llength $swapped]"
foreach name $swapped {
  puts $file "slvt $name"
}
close $file

report_stage 11_eco
check_supplies
save_stage 11_eco
