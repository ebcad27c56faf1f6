source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
source $::env(ECO_PNR_HOOKS)
read_corner_libraries
read_db $::env(RELEASED_DB)
set_parasitics_model

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# the released cells and nets, to hold them and to count what the patch moved and rerouted
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

proc eco_net {kind name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$kind eq "net"} {
    if {$net eq "NULL"} {
      error "the patch names $name, which the routed database does not hold"
    }
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no library holds $name"
  }
  return $master
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# nets that gain pins keep their wiring and the router only adds the new connections, so the leaves of the clock
# tree keep their other sinks' arrival. Nets that lose a pin are routed again in full
set touched {}
set lost {}

# copied cones
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  foreach pin $pins {
    lassign $pin pin_name kind net_name
    set net [eco_net $kind $net_name]
    [pin_of $inst $pin_name] connect $net
    lappend touched [$net getName]
  }
  lappend added $inst
}

# new registers, as scan flip-flops, their clock and chain taken from a neighbour
set new_registers {}
foreach register $eco_registers {
  lassign $register name master output pins siblings
  set scan_master [scan_twin [eco_master $master]]
  if {$scan_master eq "" || $scan_master eq "NULL"} {
    error "$master of $name has no scan twin"
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin $pins {
    lassign $pin pin_name kind net_name
    set net [eco_net $kind $net_name]
    [pin_of $inst $pin_name] connect $net
    lappend touched [$net getName]
  }
  set net [eco_net new $output]
  [pin_of $inst QN] connect $net
  lappend touched [$net getName]
  lappend added $inst
  lappend new_registers [list $inst $siblings]
}

# ends of the changed cones
foreach reconnection $eco_reconnections {
  lassign $reconnection load pin kind net_name old_name
  set net [eco_net $kind $net_name]
  set old [$block findNet $old_name]
  if {$pin eq "port"} {
    set term [$block findBTerm $load]
  } else {
    set inst [$block findInst $load]
    if {$inst eq "NULL"} {
      error "no instance $load to reconnect"
    }
    set term [pin_of $inst $pin]
  }
  if {[$term getNet] ne $old} {
    error "$load $pin is not on $old_name"
  }
  $term disconnect
  $term connect $net
  lappend touched [$net getName] [$old getName]
  lappend lost [$old getName]
}

# dead cells, and the nets that they leave without pins
set swept {}
set emptied {}
foreach name $eco_sweep {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to sweep"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          error "$name still drives [[$load getInst] getName], so it is not dead"
        }
      }
    }
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend emptied [$iterm getNet]
    }
  }
  lappend swept $name
  odb::dbInst_destroy $inst
}
set removed_nets {}
foreach net [lsort -unique $emptied] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  } else {
    lappend touched [$net getName]
    lappend lost [$net getName]
  }
}

# first places of the new cells: each goes to the mean of the cells that its nets reach, the new ones included once
# they have a place, so a cone settles between its register outputs and its ends. Nets of many pins say little
proc eco_centroid {inst places} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $places $neighbour]} {
        lassign [dict get $places $neighbour] other_x other_y
      } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} && ![[$neighbour getMaster] isBlock]} {
        lassign [$neighbour getLocation] other_x other_y
      } else {
        continue
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc eco_places {added} {
  set places [dict create]
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $added {
      set place [eco_centroid $inst $places]
      if {[llength $place]} {
        dict set places $inst $place
      }
    }
  }
  return $places
}

# a released net and the copies that buffers make of it
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

# a copied cell takes a released net from the nearest buffer of its tree, since the cone may stand far from the
# net's own driver (the core reset's tree among them), and its places are then found again
set places [eco_places $added]
foreach inst $added {
  lassign [dict get $places $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $released_nets [$net getName]]} continue
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      set place [driver_place $copy]
      if {![llength $place]} continue
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched [$best getName]
    }
  }
}
set places [eco_places $added]
foreach inst $added {
  if {![dict exists $places $inst]} {
    error "[$inst getName] reaches no placed cell"
  }
}

# clock, scan enable and chain of each new register from the nearest scan flip-flop on the same clock. The new
# register goes into the chain ahead of it, on the same leaf, so the shift link between them holds
set chain_changes {}
foreach entry $new_registers {
  lassign $entry inst siblings
  lassign [dict get $places $inst] x y
  set best ""
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL" || ![string match SDFH* [[$sibling getMaster] getName]]} continue
    if {[matches_any $name $scan_chain_no_end]} continue
    lassign [$sibling getLocation] sibling_x sibling_y
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flip-flop shares the clock of [$inst getName]"
  }
  set clock [[pin_of $best CLK] getNet]
  [pin_of $inst CLK] connect $clock
  [pin_of $inst SE] connect [[pin_of $best SE] getNet]
  set chain_in [[pin_of $best SI] getNet]
  [pin_of $inst SI] connect $chain_in
  [pin_of $best SI] disconnect
  [pin_of $best SI] connect [[pin_of $inst QN] getNet]
  lappend touched [$clock getName] [$chain_in getName]
  lappend lost [$chain_in getName]
  lappend chain_changes [list [$inst getName] [$best getName] [$clock getName]]
  dict set places $inst [$best getLocation]
}

foreach inst $added {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

# every released cell stays where it is, so only the new cells are legalised
proc place_new_cells {released_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new_cells $released_cells

# the copied cones load released nets far from their drivers, the core reset's among them. Repair may buffer only
# the nets that the patch touched and size only its own cells, since every released cell and net is held
estimate_parasitics -placement
read_clocked_constraints
estimate_parasitics -placement
report_stage 11_eco_placed
set_dont_use $::env(DONT_USE_CELLS)
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $released_cells [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[dict exists $released_nets [$net getName]] && [$net getName] ni $touched}]
}
repair_design -slew_margin $eco_slew_margin
# setup slack that repair restores on the paths through the patch, against the released top's 98 ps at SS
set freeze_setup_margin 80
repair_timing -setup -setup_margin $freeze_setup_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
place_new_cells $released_cells
estimate_parasitics -placement
report_stage 11_eco_repaired

# the nets that the patch touched and those that repair made are routed again
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    lappend added $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $released_nets [$net getName]]} {
    lappend touched [$net getName]
  }
}
set touched [lmap name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set net
}]
foreach net $touched {
  if {[$net getWire] ne "NULL" && [$net getName] in $lost} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/11_eco.rpt -verbose
# the router loads the released wiring and may move it to make way for the new pins, so the nets that the patch
# did not touch are held as far as the router allows
set held_nets {}
set touched_names [lmap net $touched {$net getName}]
foreach net [$block getNets] {
  if {[$net getName] ni $touched_names && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend held_nets [$net getName]
  }
}
detailed_route -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer \
  -output_drc $reports/11_eco_drc.rpt -verbose 1 {*}[held_route_options $held_nets]
set channel [open $reports/11_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
check_routed_wiring
if {$violations} {
  error "$violations router violations after the eco, see $reports/11_eco_drc.rpt"
}
check_supplies

# what the patch changed
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_cells $name]} continue
  lassign [dict get $released_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set file [open $reports/11_eco_changes.txt w]
puts $file "cells added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $file "cells removed [llength $swept]"
foreach name $swept {
  puts $file "  $name"
}
puts $file "released cells moved [llength $moved] $moved"
puts $file "released cells resized [llength $resized] $resized"
puts $file "nets routed again [llength $touched], [llength [lsort -unique $lost]] of them in full"
foreach net $touched {
  puts $file "  [$net getName][expr {[$net getName] in $lost ? { (in full)} : {}}]"
}
puts $file "registers put into a chain [llength $chain_changes]"
foreach change $chain_changes {
  lassign $change name next clock
  puts $file "  $name ahead of $next, clocked by $clock"
}
close $file

# the chains file of the patched top: a chain gains one flip-flop for each new register put into it
set chains {}
set channel [open $::env(RELEASED_CHAINS)]
set header [gets $channel]
while {[gets $channel line] >= 0} {
  lappend chains [split $line \t]
}
close $channel
proc chain_port {inst limit} {
  for {set hops 0} {$hops <= $limit} {incr hops} {
    set net [[pin_of $inst SI] getNet]
    while {1} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "[$net getName] on the chain ahead of [$inst getName] has no driver"
      }
      if {[string match SDFH* [[$driver getMaster] getName]]} break
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net eq ""} {
        error "[$driver getName] on a chain has no input"
      }
    }
    set inst $driver
  }
  error "the chain ahead of [$inst getName] reaches no scan input within $limit flip-flops"
}

foreach change $chain_changes {
  lassign $change name next
  set port [chain_port [$block findInst $name] $scan_chain_limit]
  set index [lsearch -exact -index 0 $chains $port]
  if {$index < 0} {
    error "$port, which leads to $name, is no chain of $::env(RELEASED_CHAINS)"
  }
  lassign [lindex $chains $index] port length first last
  if {$first eq $next} {
    set first $name
  }
  incr length
  if {$length > $scan_chain_limit} {
    error "chain $port grows to $length flip-flops, over $scan_chain_limit"
  }
  lset chains $index [list $port $length $first $last]
}
set channel [open $results/scan_chains.tsv w]
puts $channel $header
foreach chain $chains {
  puts $channel [join $chain \t]
}
close $channel

save_stage 11_eco
