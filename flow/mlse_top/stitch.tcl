source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/mlse_top/config.tcl
open_stage 6_gplace

set block [ord::get_db_block]

# whether a net reaches a tile pin, through port buffers
proc reaches_tile {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net
            && [reaches_tile [$other getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# the top's own chains are the scan ports that lead to no tile
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set to_tile 0
  foreach port [list $bterm $out] {
    if {[$port getNet] ne "NULL" && [reaches_tile [$port getNet] 6]} {
      set to_tile 1
    }
  }
  if {!$to_tile} {
    lappend chain_ports [list [lindex [center [$bterm getBBox]] 0] $bterm $out]
  }
}
if {[llength $chain_ports] != $top_chains} {
  error "[llength $chain_ports] scan ports lead to no tile, not $top_chains"
}
set chain_ports [lsort -integer -index 0 $chain_ports]

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list {*}[center [$inst getBBox]] $inst]
  }
}
set count [llength $registers]
if {$count > $top_chains * $scan_chain_limit} {
  error "$count scan flip-flops do not fit $top_chains chains of at most $scan_chain_limit"
}

# equal strips from west to east along the spine and the edge columns. a chain runs out from the centre along the
# south half of its strip and back along the north half, so both its ends face the pins at the centre of the north edge
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set registers [lsort -integer -index 0 $registers]
set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tlength\tfirst\tlast"
set start 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $top_chains}]
  set strip [lsort -integer -index 1 [lrange $registers $start [expr {$end - 1}]]]
  set start $end
  set half [expr {[llength $strip] / 2}]
  set outward [expr {[lindex $strip 0 0] < $middle ? "-decreasing" : "-increasing"}]
  set inward [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]
  set south [lsort -integer $outward -index 0 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer $inward -index 0 [lrange $strip $half end]]
  set order [lmap entry [concat $south $north] {lindex $entry 2}]

  # a chain must not end on the first stage of a synchroniser
  set last [expr {[llength $order] - 1}]
  for {set pick $last} {$pick >= 0} {incr pick -1} {
    if {![matches_any [[lindex $order $pick] getName] $scan_chain_no_end]} break
  }
  if {$pick < 0} {
    error "chain $chain holds only synchroniser first stages"
  }
  if {$pick != $last} {
    set moved [lindex $order $pick]
    set order [concat [lreplace $order $pick $pick] [list $moved]]
  }

  lassign [lindex $chain_ports $chain] x in out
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
close $file
puts "scan chains: $count flip-flops in $top_chains chains"

check_constrained
save_stage 7_stitch
