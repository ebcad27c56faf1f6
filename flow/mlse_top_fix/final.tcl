source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source flow/mlse_top_spare/config.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/11_sync.odb

fill_and_extract 12_final $decap_cells $filler_cells

read_clocked_constraints
report_stage 12_final
check_fast_hold $spare_hold_margin
report_tile_clocks 12_final
check_constrained_spares $::env(RESULTS_DIR)/reports/12_final_unclocked.txt 1
write_sdc $::env(RESULTS_DIR)/12_final.sdc
