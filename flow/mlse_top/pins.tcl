source flow/common/flow.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/grid.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set grid [grid_geometry]
set used {}
suppress_message PPL 70

proc ports_matching {patterns} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend bterms $bterm
        break
      }
    }
  }
  return $bterms
}

# first track and pitch of a layer across its direction
proc track_grid {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [$block getDbUnitsPerMicron]
  if {[[$grid getTechLayer] getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  lassign $lines first second
  return [list [expr {double($first) / $dbu}] [expr {double($second - $first) / $dbu}]]
}

# free pin slots on an edge, every fourth track and clear of the M7 straps on the north and south edges
proc slots {edge low high} {
  global grid north_south_layer west_east_layer pin_step m7_pitch m7_width
  set layer [expr {$edge in {top bottom} ? $north_south_layer : $west_east_layer}]
  set tracks [track_grid $layer]
  set offset [lindex $tracks 0]
  set step [expr {$pin_step * [lindex $tracks 1]}]
  set strap_pitch [expr {$m7_pitch / 2.0}]
  set keep [expr {$m7_width / 2.0 + 0.1}]
  set result {}
  set position [expr {$offset + ceil(($low - $offset) / $step) * $step}]
  while {$position <= $high} {
    set clear 1
    if {$edge in {top bottom}} {
      set distance [expr {fmod($position - [dict get $grid m7_offset] - [dict get $grid core_x], $strap_pitch)}]
      if {$distance < 0} {
        set distance [expr {$distance + $strap_pitch}]
      }
      set clear [expr {$distance > $keep && $strap_pitch - $distance > $keep}]
    }
    set position_text [format %.3f $position]
    if {$clear && ![dict exists $::used $edge $position_text]} {
      lappend result $position_text
    }
    set position [expr {$position + $step}]
  }
  return [list $layer $result]
}

proc place_on {edge bterm layer position} {
  global die_width die_height
  switch $edge {
    bottom {set location [list $position 0]}
    top {set location [list $position $die_height]}
    left {set location [list 0 $position]}
    right {set location [list $die_width $position]}
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
  dict set ::used $edge $position 1
}

# ports in name order on a stretch centred on the die
proc place_centered {edge bterms} {
  global die_width
  set named {}
  foreach bterm $bterms {
    lappend named [$bterm getName] $bterm
  }
  set bterms [dict values [lsort -stride 2 -dictionary $named]]
  set center [expr {$die_width / 2.0}]
  set half 2.0
  while {1} {
    lassign [slots $edge [expr {$center - $half}] [expr {$center + $half}]] layer free
    if {[llength $free] >= [llength $bterms]} {
      break
    }
    set half [expr {$half + 1.0}]
  }
  set first [expr {([llength $free] - [llength $bterms]) / 2}]
  foreach bterm $bterms position [lrange $free $first [expr {$first + [llength $bterms] - 1}]] {
    place_on $edge $bterm $layer $position
  }
  puts [format "%d ports on the %s edge within %.1f um of the centre" [llength $bterms] $edge $half]
}

# ports next to the tile pins they lead to, each on the nearest free slot
proc place_facing {edge bterms targets low high} {
  lassign [slots $edge $low $high] layer free
  if {[llength $free] < [llength $bterms]} {
    error "[llength $bterms] ports but [llength $free] slots on the $edge edge between $low and $high um"
  }
  set order [lsort -real -indices $targets]
  foreach index $order {
    set target [lindex $targets $index]
    set best 0
    for {set i 1} {$i < [llength $free]} {incr i} {
      if {abs([lindex $free $i] - $target) < abs([lindex $free $best] - $target)} {
        set best $i
      }
    }
    place_on $edge [lindex $bterms $index] $layer [lindex $free $best]
    set free [lreplace $free $best $best]
  }
}

proc data_input {iterm} {
  expr {[$iterm isInputSignal] && ![string match CLK* [[$iterm getMTerm] getName]]}
}

# tile pin that a port reaches, directly or through the edge registers and their buffers, toward the loads of an input
# port or the drivers of an output
proc tile_pin {net toward depth} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {$toward eq "loads" ? ![data_input $iterm] : ![$iterm isOutputSignal]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] eq "NULL" || ($toward eq "loads" ? ![$other isOutputSignal] : ![data_input $other])} continue
      set found [tile_pin [$other getNet] $toward [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc center_of {iterm axis} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# group the ports that lead to a tile by edge and tile
set facing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterm [tile_pin $net [expr {[$bterm getIoType] eq "INPUT" ? "loads" : "drivers"}] 3]
  if {$iterm eq "" || ![regexp {^(scan_in|scan_out|txb_in|txb_out)} [[$iterm getMTerm] getName] -> kind]} {
    continue
  }
  set tile [$iterm getInst]
  switch $kind {
    scan_in - scan_out {set edge top; set axis x}
    txb_in {set edge left; set axis y}
    txb_out {set edge right; set axis y}
  }
  dict lappend facing [list $edge [$tile getName]] [list $bterm [center_of $iterm $axis]]
}

# tile chains over their own column, transmit-bus halves at the height of their row
set placed {}
dict for {key entries} $facing {
  lassign $key edge name
  set box [[$block findInst $name] getBBox]
  if {$edge eq "top"} {
    set low [expr {double([$box xMin]) / $dbu}]
    set high [expr {double([$box xMax]) / $dbu}]
  } else {
    set low [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
  }
  set bterms {}
  set targets {}
  foreach entry $entries {
    lappend bterms [lindex $entry 0]
    lappend targets [lindex $entry 1]
    lappend placed [lindex $entry 0]
  }
  place_facing $edge $bterms $targets $low $high
  puts "[llength $bterms] ports on the $edge edge facing $name"
}

# samples and decisions south, registers, clocks, resets, test and the top's own chains north
place_centered bottom [ports_matching {smp_* dec_*}]
set north {}
foreach bterm [ports_matching {apb_* pclk presetn clk rst_n scan_en test_mode scan_in* scan_out*}] {
  if {$bterm ni $placed} {
    lappend north $bterm
  }
}
place_centered top $north

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

check_constrained
save_stage 3_pins
