# group centres over a box {x_low y_low x_high y_high} in um: the fewest columns and rows whose cells put every point of
# the box within the reach of a centre, less a margin for the cells of a group that land beside it
proc spare_centres {box reach margin} {
  lassign $box x_low y_low x_high y_high
  set width [expr {$x_high - $x_low}]
  set height [expr {$y_high - $y_low}]
  set best {}
  for {set columns 1} {$columns <= 64} {incr columns} {
    for {set rows 1} {$rows <= 64} {incr rows} {
      if {$width / (2.0 * $columns) + $height / (2.0 * $rows) > $reach - $margin} continue
      if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
        set best [list $columns $rows]
      }
      break
    }
  }
  if {$best eq ""} {
    error "no grid of spare groups covers $box within $reach um"
  }
  lassign $best columns rows
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x_low + ($column + 0.5) * $width / $columns}] \
        [expr {$y_low + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $centres
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no library holds $name"
  }
  return $master
}

# one group at a centre in um: its spares and ties stacked on the centre for the legaliser to spread. The flip-flops
# take the first tie and the gates the second, so that a fix that frees a flip-flop's clock pin leaves the gates tied.
# A tie's net is named apart from the cell, since a netlist may not give a net and a cell one name
proc add_spare_group {index centre kinds tie ties} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $centre x y
  set group [format "spare_%02d" $index]
  set tie_nets {}
  set cells {}
  for {set number 0} {$number < $ties} {incr number} {
    set inst [odb::dbInst_create $block [find_master $tie] ${group}_tie$number]
    set net [odb::dbNet_create $block ${group}_low$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend tie_nets $net
    lappend cells $inst
  }
  set number 0
  foreach kind $kinds {
    set inst [odb::dbInst_create $block [find_master $kind] ${group}_$number]
    set net [lindex $tie_nets [expr {[[$inst getMaster] isSequential] ? 0 : [llength $tie_nets] - 1}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $inst
    incr number
  }
  foreach inst $cells {
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  return $cells
}

# every group at its centre, legalised into free sites with the rest of the level held, and kept from repair
proc place_spare_groups {centres kinds tie ties} {
  remove_fillers
  set spares {}
  set index 0
  foreach centre $centres {
    lappend spares {*}[add_spare_group $index $centre $kinds $tie $ties]
    incr index
  }
  global_connect
  legalise_only $spares
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  return $spares
}

# signal nets on the given cells
proc signal_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# the held nets are listed in a report, for the comparison of their wiring with the released level's
proc write_net_names {nets file} {
  set channel [open $file w]
  puts $channel [join [lsort [lmap net $nets {$net getName}]] \n]
  close $channel
}

# only the given cells move: every other placed cell is locked while the legaliser runs
proc legalise_only {cells {check 1}} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$check} {
    check_placement -verbose
  }
}

# cells of a buffer tree below a net, through buffers, inverters and delay cells
proc buffer_tree {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    lappend cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[buffer_tree [$output getNet]]
      }
    }
  }
  return $cells
}

# cells that recovery never resizes: delay cells, cells on a port's net, the clock tree and the trees of the given
# ports (scan enable and reset)
proc recovery_kept_cells {tree_ports} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master] || [string match ICG* $master] || [string match clkbuf* [$inst getName]]} {
      dict set kept [$inst getName] 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        dict set kept [[$iterm getInst] getName] 1
      }
    }
  }
  foreach port $tree_ports {
    foreach name [buffer_tree [[$block findBTerm $port] getNet]] {
      dict set kept $name 1
    }
  }
  return $kept
}

# worst hold slack at the fast corner over the outputs of the cells that drive a cell's inputs
proc driver_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} continue
    set worst [expr {min($worst, [output_slack [get_cells [$driver getName]] min])}]
  }
  return $worst
}

# area recovery in rounds. Each round takes the cells with setup slack to spare at SS, the largest saving first, each
# to the smallest drive that it has not yet tried, until the area still to free is met. The timer then runs once, and
# a cell whose outputs lose the kept setup slack, the hold floor or the slew limit, or whose drivers' hold at FF falls
# under the floor or below where it was, goes back and tries the next larger drive in the next round. Returns the
# area saved and the changed cells with their former masters
proc recover_area {goal kept setup_slack keep_slack hold_floor slew_limit rounds} {
  set block [ord::get_db_block]
  set saved 0.0
  set changed {}
  set options [dict create]
  set done [dict create]
  for {set round 1} {$round <= $rounds && $saved < $goal} {incr round} {
    set candidates {}
    foreach inst [logic_cells] {
      set name [$inst getName]
      if {[dict exists $kept $name] || [dict exists $done $name] || [string match spare_* $name]} continue
      set master [[$inst getMaster] getName]
      if {![dict exists $options $name]} {
        dict set options $name [smaller_masters $master]
      }
      set smaller [lindex [dict get $options $name] 0]
      if {$smaller eq ""} continue
      set cell [get_cells $name]
      if {[output_slack $cell max] < $setup_slack} continue
      set before [driver_hold $inst]
      lappend candidates [list $name $smaller [expr {[area_um2 [$inst getMaster]] - [area_um2 [find_master $smaller]]}] $before]
    }
    set trial {}
    set planned 0.0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      if {$planned >= $goal - $saved} break
      lassign $candidate name smaller saving before
      lappend trial [list $name [[[$block findInst $name] getMaster] getName] $saving $before]
      replace_cell $name $smaller
      set planned [expr {$planned + $saving}]
    }
    set accepted 0
    set refused [dict create setup 0 hold 0 slew 0 drivers 0]
    foreach change $trial {
      lassign $change name master saving before
      set cell [get_cells $name]
      set reason ""
      if {[output_slack $cell max] < $keep_slack} {
        set reason setup
      } elseif {[output_slack $cell min] < $hold_floor} {
        set reason hold
      } elseif {[output_slew $cell] > $slew_limit} {
        set reason slew
      } elseif {[driver_hold [$block findInst $name]] < min($before, $hold_floor)} {
        set reason drivers
      }
      if {$reason eq ""} {
        set saved [expr {$saved + $saving}]
        lappend changed [list $name $master]
        dict set done $name 1
        incr accepted
      } else {
        dict incr refused $reason
        replace_cell $name $master
        dict set options $name [lrange [dict get $options $name] 1 end]
      }
    }
    puts [format "recovery round %d: %d of %d cells smaller, %.2f um2 saved of %.2f, refused %s; setup %.1f ps, hold at FF %.1f ps" \
      $round $accepted [llength $trial] $saved $goal $refused [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    if {![llength $trial]} break
  }
  list $saved $changed
}

# clock nets and the nets of input ports, whose wiring the spare routes must not move
proc held_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} continue
    set input 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input 1
      }
    }
    if {$input || [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# the final stage's check of unconstrained endpoints and unclocked registers, which excuses exactly the pins of spare
# cells whose nets come from a spare tie cell. The excused pins are counted, and any other line fails. At the top the
# input ports that drive nothing are let through as the released check does
proc check_constrained_spares {report_file {unloaded_inputs 0}} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  set block [ord::get_db_block]
  set excused 0
  set faults {}
  foreach line [split $report \n] {
    set text [string trim $line]
    if {$text eq "" || [regexp {^Warning: There (are|is) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $text]} continue
    if {$unloaded_inputs && [set bterm [$block findBTerm $text]] ne "NULL" && [$bterm getIoType] eq "INPUT"
        && [llength [[$bterm getNet] getITerms]] == 0} continue
    if {[regexp {^(spare_[^/]+)/([^/ ]+)$} $text -> name pin]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [string match spare_* [$driver getName]] && [string match TIE* [[$driver getMaster] getName]]} {
          incr excused
          continue
        }
      }
    }
    lappend faults $text
  }
  set file [open $report_file w]
  puts $file "excused spare pins on tie nets $excused"
  foreach fault $faults {
    puts $file "not excused: $fault"
  }
  close $file
  puts "unconstrained or unclocked: $excused spare pins on tie nets excused, [llength $faults] other lines"
  if {[llength $faults]} {
    error "timing is incomplete:\n[join [lrange $faults 0 19] \n]"
  }
  return $excused
}

# markers of a router report whose sources include a spare cell, or a spare net near one of its sinks. Returns the
# spare cells to move and the markers' boxes in um
proc spare_cells_at_markers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set cells {}
  set boxes {}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set found {}
    foreach source $sources {
      if {[regexp {^inst:(spare_\S+)$} $source -> name]} {
        lappend found [$block findInst $name]
      } elseif {[regexp {^net:(spare_\S+)$} $source -> name]} {
        foreach iterm [[$block findNet $name] getITerms] {
          set box [[$iterm getInst] getBBox]
          if {[$box xMax] >= ($x1 - 2) * $dbu && [$box xMin] <= ($x2 + 2) * $dbu
              && [$box yMax] >= ($y1 - 2) * $dbu && [$box yMin] <= ($y2 + 2) * $dbu} {
            lappend found [$iterm getInst]
          }
        }
      }
    }
    if {[llength $found]} {
      lappend cells {*}$found
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  list [lsort -unique $cells] $boxes
}

# routes the given nets while the held nets' wiring is fixed, the nets in wired keeping their wires and only gaining
# the new connections. Where a spare's pins are walled in by held wires, the spare moves off the marker to the next
# free sites and its nets are routed again, up to the given rounds
proc route_beside_held {nets held stage rounds {wired {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reports $::env(RESULTS_DIR)/reports
  foreach net $held {
    $net setWireType FIXED
  }
  set round 1
  while 1 {
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL" && $net ni $wired} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $reports/${stage}_$round.rpt -verbose
    detailed_route -bottom_routing_layer $::routing_bottom_layer -top_routing_layer $::routing_top_layer \
      -output_drc $reports/${stage}_drc.rpt -verbose 1
    lassign [spare_cells_at_markers $reports/${stage}_drc.rpt] cells boxes
    set channel [open $reports/${stage}_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "route round $round: $violations violations, [llength $cells] spare cells at them"
    if {$violations == 0 || ![llength $cells] || $round >= $rounds} break
    set blockages {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      lappend blockages [odb::dbBlockage_create $block [expr {int(($x1 - 1.5) * $dbu)}] [expr {int(($y1 - 0.27) * $dbu)}] \
        [expr {int(($x2 + 1.5) * $dbu)}] [expr {int(($y2 + 0.27) * $dbu)}]]
    }
    legalise_only $cells 0
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    check_placement -verbose
    set nets {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [$iterm getNet] ni $nets} {
          lappend nets [$iterm getNet]
        }
      }
    }
    incr round
  }
  foreach net $held {
    $net setWireType ROUTED
  }
  check_routed_wiring
  if {$violations} {
    error "$violations router violations after $round rounds, see $reports/${stage}_drc.rpt"
  }
}

# fill with decap first where it fits, then plain fillers, and the final stage's database, netlist and parasitics.
# The netlist leaves out the taps, fillers and decap cells, which have no signal pin and no timing model
proc fill_and_extract {stage decaps fillers} {
  set results $::env(RESULTS_DIR)
  filler_placement [concat $decaps $fillers]
  global_connect
  check_placement -verbose
  check_supplies
  check_macros
  save_stage $stage
  write_verilog -remove_cells [concat $::tap_master $fillers $decaps] $results/$stage.v
  extract_spef $results/$stage.spef
  read_corner_spef $results/$stage.spef
}

proc check_fast_hold {margin} {
  if {[worst_slack -min -corner fast] < $margin} {
    error [format "hold at FF is %.1f ps, under the margin of %.1f ps" [worst_slack -min -corner fast] $margin]
  }
}
