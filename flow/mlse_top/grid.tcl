# strap and bump positions for the grid and the feed points. offsets are strap centres, as pdngen takes them
proc grid_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  dict set grid core_x $core_x

  # M7 VDD a quarter pitch into every tile, VSS half a pitch further
  set tile_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tile_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
  }
  set first_tile [tcl::mathfunc::min {*}$tile_x]
  global m7_pitch m7_width bump_pitch bump_pad upper_pitch upper_width
  set pitch $m7_pitch
  set strap $m7_width
  set vdd_center [expr {$first_tile + $pitch / 4.0}]
  dict set grid m7_offset [wrap [expr {$vdd_center - $core_x}] $pitch]
  dict set grid m7_spacing [expr {$pitch / 2.0 - $strap}]

  # bump array centred on the die, VDD where column plus row is even
  set pad $bump_pad
  set columns [expr {int(floor(($width - $pad) / $bump_pitch)) + 1}]
  set rows [expr {int(floor(($height - $pad) / $bump_pitch)) + 1}]
  set x0 [expr {$core_x + ($width - ($columns - 1) * $bump_pitch) / 2.0}]
  set y0 [expr {$core_y + ($height - ($rows - 1) * $bump_pitch) / 2.0}]
  dict set grid bumps_x $columns
  dict set grid bumps_y $rows
  set bumps {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$x0 + $i * $bump_pitch}] [expr {$y0 + $j * $bump_pitch}]]
    }
  }
  dict set grid bumps $bumps

  # M8 and M9 VDD a quarter pitch below and left of each bump centre, VSS a quarter pitch above and right
  set upper $upper_pitch
  set wide $upper_width
  dict set grid upper_spacing [expr {$upper / 2.0 - $wide}]
  dict set grid m9_offset [wrap [expr {$x0 - $upper / 4.0 - $core_x}] $upper]
  dict set grid m8_offset [wrap [expr {$y0 - $upper / 4.0 - $core_y}] $upper]
  return $grid
}

proc wrap {value pitch} {
  set value [expr {fmod($value, $pitch)}]
  if {$value < 0} {
    set value [expr {$value + $pitch}]
  }
  return [format %.3f $value]
}
