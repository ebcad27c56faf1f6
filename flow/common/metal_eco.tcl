# centre in um of the window of the given size that holds the most cell area, spares, taps and fill aside
proc densest_window {size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set key [list [expr {int(([$box xMin] + [$box xMax]) / 2 / ($size * $dbu))}] \
      [expr {int(([$box yMin] + [$box yMax]) / 2 / ($size * $dbu))}]]
    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + [area_um2 $master]}]
  }
  set best [lindex [lsort -real -decreasing -stride 2 -index 1 $area] 0]
  lassign $best column row
  list [expr {($column + 0.5) * $size}] [expr {($row + 0.5) * $size}] [dict get $area $best]
}

# spare cells of the group nearest a point in um, as a dict of index to instance
proc nearest_group {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group index]} continue
    dict lappend groups $group $inst
  }
  set best ""
  foreach {group cells} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      lassign [$inst getLocation] cell_x cell_y
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
    }
    set distance [expr {abs($sum_x / [llength $cells] / $dbu - $x) + abs($sum_y / [llength $cells] / $dbu - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  set group [lindex $best 0]
  set cells [dict create]
  foreach inst [dict get $groups $group] {
    regexp {^spare_\d+_(\w+)$} [$inst getName] -> index
    dict set cells $index $inst
  }
  return $cells
}

# a net driven by a logic cell near a point, with setup slack to spare at SS for the delay of an inverter pair, one
# to three loads and no port or clock on it. The nearest such driver wins
proc rehearsal_net {x y setup_slack} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach inst [logic_cells] {
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs(double($cell_x) / $dbu - $x) + abs(double($cell_y) / $dbu - $y)}]
    if {$best ne "" && $distance >= [lindex $best 1]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads < 1 || $loads > 3} continue
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack eq "" || $slack < $setup_slack} continue
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "no net with $setup_slack ps of setup slack near $x $y"
  }
  lindex $best 0
}

# a spare that a change uses is no longer kept from repair and sizing
proc take_from_tie {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# two spare inverters into a net: the driver keeps the net and the first inverter, and the loads move behind the
# second. Returns the nets that changed
proc insert_inverter_pair {net first second} {
  set block [ord::get_db_block]
  set middle [odb::dbNet_create $block spare_rehearsal_middle]
  set out [odb::dbNet_create $block spare_rehearsal_out]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  set tie [[$first findITerm A] getNet]
  take_from_tie $first A $net
  take_from_tie $second A $middle
  [$first findITerm Y] connect $middle
  [$second findITerm Y] connect $out
  list $net $middle $out $tie
}

# a spare flip-flop into a scan chain beside the chained flip-flop nearest to it, on that flip-flop's clock leaf and
# scan enable: the chain's link into the neighbour goes to the spare's SI, and the spare's QN to the neighbour's SI.
# Returns the nets that changed
proc stitch_spare_flop {flop} {
  set block [ord::get_db_block]
  lassign [$flop getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL" || [set driver [net_driver $link]] eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  set neighbour [lindex $best 0]
  set link [[$neighbour findITerm SI] getNet]
  set clock [[$neighbour findITerm CLK] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  set tie [[$flop findITerm SI] getNet]
  set out [odb::dbNet_create $block spare_rehearsal_chain]
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $out
  take_from_tie $flop SI $link
  take_from_tie $flop CLK $clock
  take_from_tie $flop SE $enable
  [$flop findITerm QN] connect $out
  puts "spare flip-flop [$flop getName] before [$neighbour getName] on [$clock getName]"
  list $link $out $clock $enable $tie
}
