source flow/common/flow.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
open_netlist 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles by name
set tiles [tile_instances]
if {[dict keys $tiles] ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
  error "expected the hardened tiles u_tile0 to u_tile7, found [dict keys $tiles]"
}
set master [[dict get $tiles u_tile0] getMaster]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]

# the tile pitch is a whole number of M7 pitches, so the straps cross every tile at the same place
set tile_pitch [expr {ceil(($tile_width + $channel_min) / $m7_pitch) * $m7_pitch}]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $channel_max} {
  error [format "a channel of %.3f um is over %.1f um for a tile %.3f um wide" $channel $channel_max $tile_width]
}

# the tile halo closes the channels. each edge column keeps rows one M7 pitch wide, so a strap of each net crosses them
set row_height [expr {double([[find_site $site] getHeight]) / $dbu}]
set margin $row_height
set halo_x [expr {ceil($channel / 2.0 * 1000) / 1000.0 + 0.054}]
set column [expr {ceil(($margin + $halo_x + $m7_pitch + $m7_width) * 2) / 2.0}]

# one row of margin keeps the rails and their vias inside the die
set die_width [expr {2 * $column + 3 * $tile_pitch + $tile_width}]
set die_height [expr {ceil((2 * $tile_height + $spine_height) / $row_height) * $row_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# south row R0 and north row MX, both facing the spine. place_macro puts the pins on track, which can lift a
# north tile past the core, so it is lowered a step at a time until it fits
set core_top [[$block getCoreArea] yMax]
dict for {name inst} $tiles {
  regexp {(\d+)$} $name -> index
  set x [expr {$column + ($index % 4) * $tile_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $margin] -orientation R0
  } else {
    set y [expr {$die_height - $margin - $tile_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation MX
    while {[[$inst getBBox] yMax] > $core_top} {
      set y [expr {$y - 0.024}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x $y] -orientation MX
    }
  }
  $inst setPlacementStatus FIRM
}
check_macros

set south_top [expr {double([[[dict get $tiles u_tile0] getBBox] yMax]) / $dbu}]
set north_bottom [expr {double([[[dict get $tiles u_tile4] getBBox] yMin]) / $dbu}]
set spine [expr {$north_bottom - $south_top}]
puts [format "floorplan: die %.3f x %.3f um, tile pitch %.3f um, channel %.3f um, spine %.3f um, column %.3f um" \
  $die_width $die_height $tile_pitch $channel $spine $column]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $spine_halo

# transmit-bus entry and exit registers beside the tiles they feed, at the height of their row
set west_edge [expr {round(($column - $halo_x) * $dbu)}]
set east_edge [expr {round(($die_width - $column + $halo_x) * $dbu)}]
set right [expr {round(($die_width - $margin) * $dbu)}]
set left [expr {round($margin * $dbu)}]
foreach {row west east} {south u_tile0 u_tile3 north u_tile4 u_tile7} {
  set box [[dict get $tiles $west] getBBox]
  set entry [registers_at [dict get $tiles $west] txb_in*]
  set exit [registers_at [dict get $tiles $east] txb_out*]
  fence txb_entry_$row [list $left [$box yMin] $west_edge [$box yMax]] $entry
  fence txb_exit_$row [list $east_edge [$box yMin] $right [$box yMax]] $exit
}

save_stage 2_floorplan
