source flow/common/flow.tcl
source flow/mlse_tile/config.tcl
open_netlist 1_synth

# core from the cell area after the scan swap, which will be about 48 percent of it
set block [ord::get_db_block]
set cell_area 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    incr registers
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set core_area [expr {$cell_area / $utilisation_after_scan}]

set site_master [find_site $site]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set rows [expr {2 * int(ceil(sqrt($core_area / $aspect_ratio) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d registers, %.1f um2 of cells after the scan swap, core %.3f x %.3f um, die %.3f x %.3f um" \
  $registers $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

check_macros
save_stage 2_floorplan
