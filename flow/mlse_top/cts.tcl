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

# the tiles' clock pins are sinks with the latency that their timing view gives as max_clock_tree_path, which is that
# of the tile's latest register, late derate included. Balanced on it, the tiles' registers were clocked 12 to 33 ps
# before the top's own at SS (run top-17). Each tile pin gets the difference to the tile's mean register latency
# as a latency of its own, which the tree builds as skew, so that the tiles' mean meets the top's
set latency [tile_clock_latency slow]
set tile_pin_delay [expr {[dict get $latency view_ps] - [dict get $latency mean_ps]}]
foreach name [dict keys [tile_instances]] {
  set_clock_latency $tile_pin_delay [get_pins $name/clk]
}
build_clock_tree {*}[pin_latency_as_skew]
report_tile_clocks 9_tree

repair_design_and_timing
estimate_parasitics -placement
report_stage 9_cts
report_tile_clocks 9_cts
report_enable_tree scan_en 9_cts

check_constrained_clocked
check_supplies
save_stage 9_cts
