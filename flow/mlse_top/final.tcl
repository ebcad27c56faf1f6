source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/11_route.odb

# fill every gap in the rows, so that wells and rails run unbroken from tap to tap
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# the database is saved before extraction, which drops the router's patches
set results $::env(RESULTS_DIR)
save_stage 12_final
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/12_final.v

set_parasitics_model
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/12_final.spef

# one extraction for both corners, read for each, or the fast corner keeps the estimate
foreach corner {slow fast} {
  read_spef -corner $corner $results/12_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 12_final
report_tile_clocks 12_final
check_constrained_clocked
write_sdc $results/12_final.sdc
