source flow/common/flow.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/grid.tcl
source flow/mlse_top/query.tcl
open_stage 4_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [grid_geometry]
set stage $::env(RESULTS_DIR)/4_pdn.odb

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc write_sources {file header points} {
  set channel [open $file w]
  puts $channel $header
  puts $channel "\[power\]"
  foreach net {VDD VSS} {
    set entries [lmap point [lsort -unique [dict get $points $net]] {format {["%s", %s, %s]} {*}$point}]
    puts $channel "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  }
  close $channel
  puts "$file: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points"
}

# bump points on the M9 straps of the bump's own net under its pad, one for each M9 pitch along the strap
set top_points {VDD {} VSS {}}
set half [expr {$bump_pad / 2.0}]
foreach bump [dict get $grid bumps] {
  lassign $bump net x y
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set center [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      if {abs($center - $x) > $half} continue
      incr straps
      for {set along [expr {$y - $half + $upper_pitch / 2.0}]} {$along < $y + $half} {set along [expr {$along + $upper_pitch}]} {
        dict lappend top_points $net [list M9 [format %.3f $center] [format %.3f $along]]
      }
    }
  }
  if {$straps == 0} {
    error "no $net strap on M9 under the bump at $x $y"
  }
}
write_sources $::env(RESULTS_DIR)/mlse_top.power.toml \
  "# bump feed points of mlse_top, written by flow/mlse_top/sources.tcl from $stage" $top_points

# tile points at the M6 to M7 vias on each tile's supply pins, in the tile's own coordinates
set tile_points {}
dict for {name inst} [tile_instances] {
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set height [$box dy]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  set points {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set local_y [expr {$y - $origin_y}]
        if {$mirrored} {
          set local_y [expr {$height - $local_y}]
        }
        dict lappend points $net [list M6 [microns [expr {$x - $origin_x}]] [microns $local_y]]
      }
    }
    dict set points $net [lsort -unique [dict get $points $net]]
    if {[llength [dict get $points $net]] == 0} {
      error "$name has no M7 strap on its $net pins"
    }
  }
  dict set tile_points $name $points
}

# the straps must feed every tile at the same tile coordinates, whatever its orientation
set reference [dict get $tile_points u_tile0]
dict for {name points} $tile_points {
  if {$points ne $reference} {
    error "$name is fed at other tile coordinates than u_tile0"
  }
}
write_sources $::env(RESULTS_DIR)/mlse_tile.power.toml \
  "# feed points of mlse_tile where the top's M7 straps cross its M6 supply pins, the same for all eight tiles,\n# written by flow/mlse_top/sources.tcl from $stage" $reference
