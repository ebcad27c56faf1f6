source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/11_sync.odb

set results $::env(RESULTS_DIR)
fill_and_save 12_final
extract_spef $results/12_final.spef
read_corner_spef $results/12_final.spef

read_clocked_constraints
report_stage 12_final
report_tile_clocks 12_final
check_constrained_clocked
write_sdc $results/12_final.sdc
