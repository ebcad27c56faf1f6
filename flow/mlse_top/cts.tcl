source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/8_placed.odb
read_constraints $::env(SDC_FILE)
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)
skip_block_noise_repair

# the edge-column fences served global placement. The tree builder keeps its own cells out of a fence, which put the
# columns' leaf buffers in the spine, 70 to 90 um from their registers at 256 ps of slew. The fences are removed first
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# the platform prices clock wires at 51 ohm/um, while the spine trunk runs on M6 and M5
set_wire_rc -clock -layers $clock_wire_layers

# the tiles' clock pins are sinks with the insertion delay of their timing view, so the tree reaches them that much
# earlier than the top's own registers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tree_limits $clock_max_skew $clock_max_slew]
write_report $::env(RESULTS_DIR)/reports/9_cts_tree.txt report_cts

# port delays count from the mean arrival of the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 9_tree
report_tile_clocks 9_tree

repair_design -slew_margin $slew_margin
repair_timing -setup

# delay cells are barred with the weakest cells and freed for hold alone, where they cost less area than buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}[hold_repair_options]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 9_cts
report_tile_clocks 9_cts
report_enable_tree scan_en 9_cts

check_constrained_clocked
check_supplies
save_stage 9_cts
