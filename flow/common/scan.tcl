proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# each plain flip-flop is replaced by its scan twin under the same name, so registers still pair with the rtl.
# SI takes the flip-flop's own output until the chains are stitched, so that no input floats
proc swap_scan_registers {enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[string match DFF* [$master getName]]} {
        lappend plain [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [output_net $scan QN]
    if {$region ne "NULL"} {
      $region addInst $scan
    }
    incr swapped
  }
  global_connect
  puts "scan swap: $swapped flip-flops, [llength $plain] without a scan twin [lrange $plain 0 9]"
  return $swapped
}

# drops the cells that drove a net whose last reader has gone, back through buffers to the tie cell
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set inputs {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops with their centres, which must fit the chains
proc scan_registers {chains limit} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers [list {*}[center [$inst getBBox]] $inst]
    }
  }
  set count [llength $registers]
  if {$count > $chains * $limit} {
    error "$count scan flip-flops do not fit $chains chains of at most $limit"
  }
  return $registers
}

# links a chain from port in through order to port out, and writes its line of the chains file. The chain ends on its
# last register that is no first stage of a synchroniser and, where a clock net is given, that this clock drives
proc link_chain {file in out order no_end {clock ""}} {
  set last [expr {[llength $order] - 1}]
  for {set pick $last} {$pick >= 0} {incr pick -1} {
    set inst [lindex $order $pick]
    if {![matches_any [$inst getName] $no_end] && ($clock eq "" || [[$inst findITerm CLK] getNet] eq $clock)} break
  }
  if {$pick < 0} {
    error "chain [$in getName] holds no register that may end it"
  }
  if {$pick != $last} {
    set moved [lindex $order $pick]
    set order [concat [lreplace $order $pick $pick] [list $moved]]
  }

  set previous [port_net [$in getName]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_dangling $old
  }
  $out connect $previous
  puts $file "[$in getName]\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}

# chains follow location: the core is cut into one strip per chain, west to east, with equal counts, and each
# chain runs south along the west half of its strip and back north along the east half, so both ends lie near
# its pins on the north edge. the scan flip-flop has only QN, so shifted data inverts at every stage
proc stitch_scan_chains {in_port out_port limit no_end report} {
  set block [ord::get_db_block]
  set chain_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$in_port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      set out [$block findBTerm "$out_port\[$index\]"]
      lappend chain_ports [list [lindex [center [$bterm getBBox]] 0] $bterm $out]
    }
  }
  set chain_ports [lsort -integer -index 0 $chain_ports]
  set chains [llength $chain_ports]
  set registers [scan_registers $chains $limit]
  set count [llength $registers]

  set registers [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $registers]]
  set file [open $report w]
  puts $file "chain\tlength\tfirst\tlast"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $registers $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $strip $half end]]
    set order [lmap entry [concat $south $north] { lindex $entry 2 }]

    lassign [lindex $chain_ports $chain] x in out
    link_chain $file $in $out $order $no_end
  }
  close $file
  puts "scan chains: $count flip-flops in $chains chains"
}

# scan enable pins of the scan flip-flops, the clock gates and the hardened blocks below a port, and the buffer levels
# above them
proc enable_tree {net port level} {
  set pins 0
  set fanout 0
  set deepest $level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        lassign [enable_tree [$output getNet] $port [expr {$level + 1}]] below_pins below_fanout below_level
        incr pins $below_pins
        set fanout [expr {max($fanout, $below_fanout)}]
        set deepest [expr {max($deepest, $below_level)}]
      }
    } elseif {[[$iterm getMTerm] getName] in [list SE $port]} {
      incr pins
    }
  }
  list $pins $fanout $deepest
}

# the scan enable reaches every scan flip-flop and clock gate, so it must arrive through a tree of buffers
proc report_enable_tree {port stage} {
  set block [ord::get_db_block]
  lassign [enable_tree [[$block findBTerm $port] getNet] $port 0] pins fanout levels
  set enables 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL" || ([[$inst getMaster] isBlock] && [$inst findITerm $port] ne "NULL")} {
      incr enables
    }
  }
  set file [open $::env(RESULTS_DIR)/reports/${stage}_$port.txt w]
  puts $file "$port: $pins of $enables enable pins through $levels buffer levels, largest fanout $fanout"
  close $file
  if {$levels == 0 || $pins != $enables} {
    error "$port reaches $pins of $enables enable pins through $levels levels of buffers"
  }
}
