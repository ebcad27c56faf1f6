proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getName] $inst
    }
  }
  return [dict create {*}[lsort -stride 2 -dictionary $tiles]]
}

# registers on the nets of a tile's pins, through buffers and inverters
proc registers_at {tile pattern} {
  set registers {}
  foreach iterm [$tile getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[registers_on [$iterm getNet] $tile 3]
    }
  }
  if {[llength $registers] == 0} {
    error "no registers on the $pattern pins of [$tile getName]"
  }
  return [lsort -unique $registers]
}

proc registers_on {net from depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $from} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          lappend found {*}[registers_on [$other getNet] $inst [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# inclusive region that holds its cells and lets others in
proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  foreach inst $insts {
    $region addInst $inst
  }
  puts "region $name: [llength $insts] cells"
}

# register and tile pins that a net reaches through gates, toward its loads or toward its drivers
proc reached_pins {net toward depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$toward eq "loads" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found $iterm
    } elseif {$depth > 0} {
      foreach other [$inst getITerms] {
        set onward [expr {$toward eq "loads" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && [$other getNet] ne "NULL"} {
          lappend found {*}[reached_pins [$other getNet] $toward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# pins that a register's output reaches and that reach its data input
proc register_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      lappend found {*}[reached_pins [$iterm getNet] loads 3]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend found {*}[reached_pins [$iterm getNet] drivers 3]
    }
  }
  return [lsearch -all -inline -not -exact $found [$inst findITerm D]]
}

proc tile_pins {iterms} {
  lmap iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }
}

# x of the tile pin that a spine register serves. a register of the tree's halves serves no tile pin itself: it
# stands at the pin of the register next to it, in the column nearest the centre on its side
proc spine_register_x {inst middle} {
  set neighbours [register_neighbours $inst]
  set pins [tile_pins $neighbours]
  set half 0
  if {![llength $pins]} {
    set half 1
    foreach iterm $neighbours {
      lappend pins {*}[tile_pins [register_neighbours [$iterm getInst]]]
    }
  }
  if {![llength $pins]} {
    error "[$inst getName] is two stages from every tile pin"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [lindex $pins 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {!$half} {
    return $x
  }
  set tile [[$iterm getInst] getBBox]
  set offset [expr {$x - double([$tile xMin]) / $dbu}]
  set inner {}
  foreach {name other} [tile_instances] {
    set box [$other getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {($x < $middle) == ($right <= $middle) && ($inner eq "" || abs(($left + $right) / 2 - $middle) < abs($inner - $middle))} {
      set inner [expr {($left + $right) / 2}]
      set inner_left $left
    }
  }
  return [expr {$inner_left + $offset}]
}

# fixes registers in rows, each as near its own x as a row allows. a row further out costs as much as row_cost
# database units of distance along x
proc place_in_rows {targets rows row_cost} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cursor [lrepeat [llength $rows] -1]
  foreach entry [lsort -real -index 0 $targets] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set want [expr {round($x * $dbu) - $width / 2}]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] bottom orient left right site taken
      set position [expr {max($want, [lindex $cursor $index], $left)}]
      set position [expr {$left + (($position - $left + $site - 1) / $site) * $site}]
      foreach span $taken {
        if {$position < [lindex $span 1] && [lindex $span 0] < $position + $width} {
          set position [expr {$left + (([lindex $span 1] - $left + $site - 1) / $site) * $site}]
        }
      }
      if {$position + $width > $right} continue
      set cost [expr {abs($position - $want) + $index * $row_cost}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
    if {$best eq ""} {
      error "no room in the spine's rows for [$inst getName]"
    }
    lassign $best cost index position
    lassign [lindex $rows $index] bottom orient
    $inst setOrient $orient
    $inst setLocation $position $bottom
    $inst setPlacementStatus FIRM
    lset cursor $index [expr {$position + $width}]
  }
}

# rows of a y range, nearest its middle first, with the spans that fixed cells take in each
proc rows_between {low high} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} continue
    set spans [expr {[dict exists $taken [$box yMin]] ? [lsort -integer -index 0 [dict get $taken [$box yMin]]] : {}}]
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [$row getSpacing] $spans]
  }
  set middle [expr {($low + $high) / 2}]
  return [lsort -command [list nearer $middle] $rows]
}

proc nearer {middle first second} {
  expr {abs([lindex $first 0] - $middle) - abs([lindex $second 0] - $middle)}
}

# buffers and inverters on the data path of a region's registers join that region, so that the placer keeps the
# port buffers and output inverters of the edge columns beside their registers
proc join_regions {} {
  set joined 0
  foreach region [[ord::get_db_block] getRegions] {
    set work [$region getRegionInsts]
    while {[llength $work]} {
      set work [lassign $work inst]
      set sequential [[$inst getMaster] isSequential]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$sequential && [[$iterm getMTerm] getName] ne "D" && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[$neighbour getRegion] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$neighbour getMaster] getName]]} continue
          $region addInst $neighbour
          lappend work $neighbour
          incr joined
        }
      }
    }
  }
  puts "regions: $joined buffers and inverters joined their registers"
}

# mean clock arrival of the top's registers and arrival at each tile's clock pin, midway between early and late as
# sign-off takes it. the tiles' own registers follow their pins by the insertion delay of the timing views, which the
# latency and skew reports with internal latency take in
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# the tile's mean register latency from an ideal edge, and its view's max_clock_tree_path, written with its views
proc tile_clock_latency {corner} {
  set matches [lsearch -all -inline $::env(TILE_CLOCK_LATENCY) *_$corner.latency]
  if {[llength $matches] != 1} {
    error "TILE_CLOCK_LATENCY names no single file of the $corner corner"
  }
  set channel [open [lindex $matches 0]]
  set latency [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\w+) ([0-9.]+)$} $line -> key value]} {
      error "unread line '$line' in [lindex $matches 0]"
    }
    dict set latency $key $value
  }
  close $channel
  foreach key {mean_ps view_ps} {
    if {![dict exists $latency $key]} {
      error "no $key in [lindex $matches 0]"
    }
  }
  return $latency
}

# the tiles' mean register arrival is estimated from the pin's arrival and the latency from an ideal edge, which the
# slew at the pin lengthens by a few ps. Flat timing measures it
proc report_tile_clocks {stage} {
  set reports $::env(RESULTS_DIR)/reports
  set file [open $reports/${stage}_tile_clocks.txt w]
  foreach corner {slow fast} {
    set top_mean [mean_clock_arrival clk $corner]
    set tile_mean [dict get [tile_clock_latency $corner] mean_ps]
    puts $file [format "%s mean arrival of the top's registers %.1f ps, tile's mean register latency %.1f ps" \
      $corner $top_mean $tile_mean]
    foreach name [dict keys [tile_instances]] {
      set arrival [pin_arrival $name/clk $corner]
      puts $file [format "%s %s/clk arrival %.1f ps, registers about %.1f ps, %+.1f ps from the top's mean" \
        $corner $name $arrival [expr {$arrival + $tile_mean}] [expr {$arrival + $tile_mean - $top_mean}]]
    }
  }
  close $file
  foreach corner {slow fast} {
    write_report $reports/${stage}_internal_latency_$corner.txt \
      [list report_clock_latency -include_internal_latency -corner $corner -digits 1]
    write_report $reports/${stage}_internal_skew_$corner.txt \
      [list report_clock_skew -include_internal_latency -corner $corner -digits 1]
  }
}

# after the tree the timer lists an input port that drives nothing (apb_addr[1:0] and apb_wdata[31:24], which the
# register map ignores) as an unconstrained endpoint once its delay counts from a reference pin. Sign-off's timer does
# not, so only those ports are let through
proc check_constrained_clocked {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  set block [ord::get_db_block]
  set faults {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are*unconstrained endpoints." $name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} continue
    lappend faults $line
  }
  if {[llength $faults]} {
    error "timing is incomplete:\n$report"
  }
}

# x of the vertical runs of a net's wire on a layer longer than span database units
proc long_runs {net layer span} {
  set runs {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $runs
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    }
    if {$op != $odb::dbWireDecoder_POINT} continue
    set point [$decoder getPoint]
    if {[[$decoder getLayer] getName] eq $layer && [llength $previous] == 2} {
      lassign $previous x y
      if {$x == [lindex $point 0] && abs([lindex $point 1] - $y) > $span} {
        lappend runs $x
      }
    }
    set previous $point
  }
  return [lsort -unique $runs]
}

# the router runs a wire over a tile up the track nearest the cell that it starts from. Where that is next to the
# pin's track, it jogs by one track at the die edge, and the two V6 cuts of the jog stand 32 nm apart where 34 are
# needed, which no later pass mends. Such a pin moves onto the wire's track, and its net is routed again
proc move_jogged_pins {layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach x [long_runs [$bterm getNet] $layer 5000] {
          if {abs($x - $center) != $pitch} continue
          set shift [expr {$x - $center}]
          set edges [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $tech_layer {*}$edges
          odb::dbWire_destroy [[$bterm getNet] getWire]
          lappend moved [$bterm getName]
          break
        }
      }
    }
  }
  return $moved
}

# the buffer that buffer_ports gave a port, if any
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc leads_to_tile {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}
