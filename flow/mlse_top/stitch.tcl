source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
open_stage 6_gplace

set block [ord::get_db_block]

# the top's own chains are the scan ports that lead to no tile
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set reached {}
  if {[$bterm getNet] ne "NULL"} {
    lappend reached {*}[tile_pins [reached_pins [$bterm getNet] loads 12]]
  }
  if {[$out getNet] ne "NULL"} {
    lappend reached {*}[tile_pins [reached_pins [$out getNet] drivers 12]]
  }
  if {![llength $reached]} {
    lappend chain_ports [list [lindex [center [$bterm getBBox]] 0] $bterm $out]
  }
}
if {[llength $chain_ports] != $top_chains} {
  error "[llength $chain_ports] scan ports lead to no tile, not $top_chains"
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set registers [scan_registers $top_chains $scan_chain_limit]
set count [llength $registers]

# equal strips from west to east. a chain runs along its strip in one lane and back in the other, the lanes split
# across the strip's narrow side, so both its ends lie at one end of the strip: toward the centre for a strip of the
# spine, and at the north end for a strip of an edge column, which is taller than wide
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set core_clock [[$block findBTerm clk] getNet]
set registers [lsort -integer -index 0 $registers]
set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tlength\tfirst\tlast"
set start 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $top_chains}]
  set strip [lrange $registers $start [expr {$end - 1}]]
  set start $end
  set xs [lmap entry $strip {lindex $entry 0}]
  set ys [lmap entry $strip {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set across 1
    set along 0
    set out [expr {[lindex $strip 0 0] < $middle ? "-decreasing" : "-increasing"}]
  } else {
    set across 0
    set along 1
    set out -decreasing
  }
  set back [expr {$out eq "-decreasing" ? "-increasing" : "-decreasing"}]
  set strip [lsort -integer -index $across $strip]
  set half [expr {[llength $strip] / 2}]
  set outgoing [lsort -integer $out -index $along [lrange $strip 0 [expr {$half - 1}]]]
  set returning [lsort -integer $back -index $along [lrange $strip $half end]]
  set order [lmap entry [concat $outgoing $returning] {lindex $entry 2}]

  # a chain ends on a register of the core clock, since an apb register there hands its pclk data to a port timed on clk
  lassign [lindex $chain_ports $chain] x in out
  link_chain $file $in $out $order $scan_chain_no_end $core_clock
}
close $file
puts "scan chains: $count flip-flops in $top_chains chains"

check_constrained
save_stage 7_stitch
