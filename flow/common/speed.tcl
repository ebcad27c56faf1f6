# worst slack over a cell's outputs, at the corner of the check. a cell that drives no timed data, such as a clock
# gate, reads as having none to spare, so that no step changes it
proc output_slack {inst side} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < 1e9 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -1e9
  }
  return $worst
}

proc output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# standard cells of the logic, without taps, fill, blocks, the clock tree's buffers and the clock gates
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $::tap_master} continue
    if {[string match clkbuf* [$inst getName]] || [string match ICG* [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# lvt cells on paths under the setup slack at SS take their slvt twins of the same footprint, the worst first, until
# slvt cells make up the given share of the level's cells. a cell with an output under the hold floor at FF keeps lvt,
# since slvt shortens the early paths through it too. returns the swapped cells
proc swap_to_slvt {setup_slack hold_floor share_limit} {
  set swapped {}
  for {set round 1} {$round <= 4} {incr round} {
    set cells 0
    set slvt 0
    set candidates {}
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $::tap_master} continue
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    foreach inst [logic_cells] {
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
      set cell [get_cells [$inst getName]]
      set slack [output_slack $cell max]
      if {$slack >= $setup_slack} continue
      if {[output_slack $cell min] < $hold_floor} {
        incr kept
        continue
      }
      lappend candidates [list [$inst getName] $twin $slack]
    }
    set budget [expr {int(floor($share_limit * $cells)) - $slvt}]
    set count 0
    foreach candidate [lsort -real -index 2 $candidates] {
      if {$count >= $budget} break
      lassign $candidate name twin
      replace_cell $name $twin
      lappend swapped $name
      incr count
    }
    puts [format "slvt round %d: %d of %d cells, %d kept for hold, share %.1f%%, setup %.1f ps, hold at FF %.1f ps" \
      $round $count [llength $candidates] $kept [expr {100.0 * ($slvt + $count) / $cells}] \
      [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    if {$count == 0} break
  }
  return $swapped
}

# smaller drives of the same function and threshold voltage, smallest first
proc smaller_masters {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(L|SL)$} $master -> function fraction flavour]} {
    return {}
  }
  set own [area_um2 [[ord::get_db] findMaster $master]]
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_${flavour}\$" $name]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [area_um2 $other] < $own} {
        lappend candidates [list $name [area_um2 $other]]
      }
    }
  }
  lmap candidate [lsort -real -index 1 $candidates] {lindex $candidate 0}
}

# cells whose outputs have slack to spare at both corners take the smallest drive that keeps the given slack and
# drives its nets under the slew limit at SS. returns the changed cells with their former masters
proc downsize_off_critical {setup_slack keep_slack hold_floor slew_limit} {
  set downsized {}
  foreach inst [logic_cells] {
    set cell [get_cells [$inst getName]]
    if {[output_slack $cell max] < $setup_slack || [output_slack $cell min] < $hold_floor} continue
    set master [[$inst getMaster] getName]
    foreach smaller [smaller_masters $master] {
      replace_cell [$inst getName] $smaller
      if {[output_slack $cell max] >= $keep_slack && [output_slack $cell min] >= $hold_floor
          && [output_slew $cell] <= $slew_limit} {
        break
      }
      replace_cell [$inst getName] $master
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend downsized [list [$inst getName] $master]
    }
  }
  return $downsized
}

# nets of the given cells lose their wires and are routed again, after a global route of those alone
proc route_cells_again {names stage} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets [$net getName]
    }
  }
  set reports $::env(RESULTS_DIR)/reports
  global_route -end_incremental -congestion_report_file $reports/$stage.rpt -verbose
  detailed_route -bottom_routing_layer $::routing_bottom_layer -top_routing_layer $::routing_top_layer \
    -output_drc $reports/${stage}_drc.rpt -verbose 1
  check_routed_wiring
  return [lsort -unique $nets]
}
