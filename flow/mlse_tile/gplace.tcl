source flow/common/flow.tcl
source flow/mlse_tile/config.tcl
open_stage 5_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# transmit-bus registers stand in a column beside the west edge, each as near the row of its own pins as a slot allows
set registers {}
set widest 0
foreach port [get_ports txb_in*] {
  set found [get_fanout -from $port -endpoints_only -only_cells]
  if {[llength $found] != 1} {
    error "[get_full_name $port] reaches [llength $found] registers, not one"
  }
  set inst [$block findInst [get_full_name [lindex $found 0]]]
  set pin [[$block findBTerm [get_full_name $port]] getBBox]
  lappend registers [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
  set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
}
set column_right [expr {[$core xMin] + round($txb_column_width * $dbu)}]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  if {[$box xMin] < $column_right} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set slots {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  for {set x [$box xMin]} {$x + $widest <= $column_right} {incr x [$row getSpacing]} {
    set clear 1
    foreach interval $taken {
      if {$x < [lindex $interval 1] && [lindex $interval 0] < $x + $widest} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots [list [expr {[$box yMin] + [$box dy] / 2}] $x [$box yMin] [$row getOrient]]
      lappend taken [list $x [expr {$x + $widest}]]
    }
  }
}
if {[llength $slots] < [llength $registers]} {
  error "the transmit-bus column holds [llength $slots] registers, not [llength $registers]"
}
foreach entry [lsort -integer -index 0 $registers] {
  lassign $entry y inst
  set best 0
  for {set index 1} {$index < [llength $slots]} {incr index} {
    if {abs([lindex $slots $index 0] - $y) < abs([lindex $slots $best 0] - $y)} {
      set best $index
    }
  }
  lassign [lindex $slots $best] center x bottom orient
  set slots [lreplace $slots $best $best]
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
}

# the gates with the most pins, up to nine in a few sites, crowd the table read path in the middle of the tile.
# packed together they ask more of the horizontal tracks there than global routing has
set_placement_padding -masters [get_lib_cells $padded_cells] -left $cell_padding -right $cell_padding

global_placement -timing_driven -routability_driven -density $placement_density

check_constrained
save_stage 6_gplace
