source flow/common/flow.tcl
source flow/mlse_tile/config.tcl
open_stage 7_stitch

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

check_constrained
check_supplies
check_macros
save_stage 8_placed
write_verilog -remove_cells $tap_master $::env(RESULTS_DIR)/8_placed.v
