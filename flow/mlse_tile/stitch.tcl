source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/mlse_tile/config.tcl
open_stage 6_gplace

stitch_scan_chains scan_in scan_out $scan_chain_limit $scan_chain_no_end $::env(RESULTS_DIR)/scan_chains.tsv

check_constrained
save_stage 7_stitch
