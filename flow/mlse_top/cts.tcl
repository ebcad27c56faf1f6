source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
open_stage 8_placed read_corner_libraries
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

# the tiles' clock pins are sinks with the insertion delay of their timing view, so the tree reaches them that much
# earlier than the top's own registers
build_clock_tree
report_tile_clocks 9_tree

repair_design_and_timing
estimate_parasitics -placement
report_stage 9_cts
report_tile_clocks 9_cts
report_enable_tree scan_en 9_cts

check_constrained_clocked
check_supplies
save_stage 9_cts
