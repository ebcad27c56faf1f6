source flow/common/flow.tcl
source flow/mlse_tile/config.tcl
set ::block_view 1
open_stage 8_placed

estimate_parasitics -placement
write_timing_model -library_name mlse_tile_$::env(VIEW) $::env(RESULTS_DIR)/mlse_tile_$::env(VIEW).lib
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mlse_tile.lef
}
