source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl
source flow/mlse_tile/config.tcl
source flow/mlse_tile_spare/config.tcl
source $::env(PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/11_spare.odb

fill_and_extract 12_final $decap_cells $filler_cells

read_clocked_constraints
report_stage 12_final
check_fast_hold $spare_hold_margin
check_constrained_spares $::env(RESULTS_DIR)/reports/12_final_unclocked.txt
write_sdc $::env(RESULTS_DIR)/12_final.sdc
