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

# worst setup slack over a register's data inputs, its clock pin left out
proc data_input_slack {register} {
  set worst 1e9
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[string match */CLK [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock net at the head of a branch of the tree: up through the tree's buffers to a clock gate or the port
proc clock_root {net} {
  set buffer [net_driver $net]
  while {$buffer ne "" && [string match clkbuf* [$buffer getName]]} {
    set net [[$buffer findITerm A] getNet]
    set buffer [net_driver $net]
  }
  return $net
}

# worst slack of the paths that a register launches, at one corner
proc launch_slack {register side corner} {
  set worst 1e9
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    foreach path [find_timing_paths -from $pin -path_delay $side -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# registers that launch paths under the setup slack at SS, and take their own data with time to spare, are clocked
# earlier: each moves to the net of the tree, within reach and under the same clock gate, that advances it least
# beyond what its paths miss by the margin, or else most, while its launch keeps the hold floor at both corners. the
# tree at FF is taken as fast_share times as long as at SS. returns the nets that gained or lost a pin
proc advance_launch_clocks {setup_slack margin input_slack hold_floor reach fast_share} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [set driver [net_driver $net]] ne "" && [string match clkbuf* [$driver getName]]} {
      lappend leaves $net
    }
  }
  set nets {}
  foreach register [all_registers -edge_triggered] {
    set slack [output_slack $register max]
    if {$slack >= $setup_slack || [data_input_slack $register] < $input_slack} continue
    set name [get_full_name $register]
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [$clock_pin getNet]
    set buffer [net_driver $leaf]
    if {$buffer eq "" || ![string match clkbuf* [$buffer getName]]} continue
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set wire [expr {$arrival - [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]}]
    set room [expr {min([launch_slack $register min slow], [launch_slack $register min fast] / $fast_share) - $hold_floor}]
    set room [expr {min($room, [data_input_slack $register] - $input_slack)}]
    set need [expr {$setup_slack - $slack + $margin}]
    set targets [list [list [[$buffer findITerm A] getNet] \
      [expr {$arrival - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]]]
    set root [clock_root $leaf]
    lassign [[$block findInst $name] getLocation] x y
    foreach other $leaves {
      if {$other eq $leaf} continue
      set driver [net_driver $other]
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach * [$block getDbUnitsPerMicron]} continue
      if {[clock_root $other] ne $root} continue
      set advance [expr {$arrival - $wire - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
      lappend targets [list $other $advance]
    }
    set best ""
    set best_advance 0
    foreach target [lsort -real -index 1 $targets] {
      lassign $target net advance
      if {$advance <= 0 || $advance > $room} continue
      if {$best eq "" || $best_advance < $need} {
        set best $net
        set best_advance $advance
      }
    }
    if {$best eq ""} continue
    puts [format "clock %.1f ps earlier: %s (setup %.1f ps, room %.1f ps), from %s to %s" $best_advance $name $slack \
      $room [$leaf getName] [$best getName]]
    $clock_pin disconnect
    $clock_pin connect $best
    lappend nets $leaf $best
  }
  return [lsort -unique $nets]
}

# the given nets lose their wires and are routed again, after a global route of those alone
proc route_nets_again {nets stage} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set reports $::env(RESULTS_DIR)/reports
  global_route -end_incremental -congestion_report_file $reports/$stage.rpt -verbose
  detailed_route -bottom_routing_layer $::routing_bottom_layer -top_routing_layer $::routing_top_layer \
    -output_drc $reports/${stage}_drc.rpt -verbose 1
  check_routed_wiring
}

# nets of the given cells lose their wires and are routed again
proc route_cells_again {names stage} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  route_nets_again $nets $stage
  return [lsort -unique [lmap net $nets {$net getName}]]
}
