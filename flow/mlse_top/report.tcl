source flow/common/flow.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
open_stage 8_placed

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [tile_instances]
set south_top [[[dict get $tiles u_tile0] getBBox] yMax]
set north_bottom [[[dict get $tiles u_tile4] getBBox] yMin]

# timing at the slow corner, wires estimated from placement, ideal clocks
estimate_parasitics -placement
report_worst_slack -min > $reports/placed_hold_worst.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $reports/placed_setup_paths.txt

# cells of the top's own logic, the tiles apart
set counts [count_cells]
set file [open $reports/placed_cells.txt w]
puts $file [format "cells %d, registers %d, taps %d" [dict get $counts cells] [dict get $counts sequential] [dict get $counts taps]]
puts $file [format "cell area %.1f um2, with taps %.1f um2" [dict get $counts cell_area] \
  [expr {[dict get $counts cell_area] + [dict get $counts tap_area]}]]
puts $file [format "slvt %.1f %% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $file

# horizontal tracks of the spine that no supply shape crosses anywhere along it
lassign [lmap name [split $::env(SIGNAL_LAYERS) -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] lowest highest
proc signal_row_layer {layer} {
  global lowest highest
  expr {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
    && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest}
}
set low_x [[[dict get $tiles u_tile0] getBBox] xMin]
set high_x [[[dict get $tiles u_tile3] getBBox] xMax]
set shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set boxes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
      foreach box $boxes {
        if {![signal_row_layer [$box getTechLayer]]} continue
        if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $south_top || [$box yMin] > $north_bottom} continue
        dict lappend shapes [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set file [open $reports/spine_tracks.txt w]
puts $file [format "spine %.3f um high, tracks between the tile rows" [expr {double($north_bottom - $south_top) / $dbu}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {![signal_row_layer $layer]} continue
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || ![dict exists $shapes [$layer getName]]} continue
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked [lsort -unique [dict get $shapes [$layer getName]]]
  set total 0
  set free 0
  foreach y [$grid getGridY] {
    if {$y < $south_top || $y > $north_bottom} continue
    incr total
    set clear 1
    foreach span $blocked {
      if {[lindex $span 0] < $y + $clearance && [lindex $span 1] > $y - $clearance} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  puts $file [format "%s %d tracks, %d free of the grid" [$layer getName] $total $free]
}
close $file

# the router writes its congestion report only where it ends with overflow
file delete $reports/placed_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
set crowded 0
if {[file exists $reports/placed_congestion.rpt]} {
  set channel [open $reports/placed_congestion.rpt]
  set crowded [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set file [open $reports/placed_overflow.txt w]
puts $file "gcell edges over capacity $crowded"
close $file

# wires that the global route leads across each gcell boundary of the spine, by horizontal layer
set crossings {}
foreach net [$block getNets] {
  set guides {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {![signal_row_layer $layer]} continue
    set box [$guide getBox]
    if {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom} continue
    dict set guides [list [$layer getName] [$box xMin] [$box yMin]] [list [$box xMax] [$box dy]]
  }
  dict for {key value} $guides {
    lassign $key layer left bottom
    lassign $value right step
    for {set cut [expr {$left + $step}]} {$cut < $right} {incr cut $step} {
      dict incr crossings [list $cut $layer]
    }
    if {[dict exists $guides [list $layer $right $bottom]]} {
      dict incr crossings [list $right $layer]
    }
  }
}
set layers [lsort -unique [lmap key [dict keys $crossings] {lindex $key 1}]]
set file [open $reports/spine_usage.txt w]
puts $file "x_um\t[join $layers \t]\ttotal"
foreach cut [lsort -integer -unique [lmap key [dict keys $crossings] {lindex $key 0}]] {
  set row [format %.2f [expr {double($cut) / $dbu}]]
  set total 0
  foreach layer $layers {
    set count [expr {[dict exists $crossings [list $cut $layer]] ? [dict get $crossings [list $cut $layer]] : 0}]
    append row "\t$count"
    incr total $count
  }
  puts $file "$row\t$total"
}
close $file

# drop at the planning current of the tiles and the vectorless power of the top's cells, fed at the bump points
# that top-sources writes. the kit gives M8 and M9 no resistance, so they take the sign-off figure
set sources $::env(RESULTS_DIR)/mlse_top.power.toml
set channel [open $sources]
set text [read $channel]
close $channel
if {![regexp {sources.VDD = \[(.*?)\n\]} $text -> points]} {
  error "$sources holds no VDD feed points"
}
set feed $::env(RESULTS_DIR)/vdd_bumps.vsrc
set channel [open $feed w]
foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
  puts $channel "$x, $y, $upper_width, $supply"
}
close $channel
set_layer_rc -layer M8 -resistance $upper_resistance
set_layer_rc -layer M9 -resistance $upper_resistance
set tile_master [[dict get $tiles u_tile0] getMaster]
set tile_area [expr {double([$tile_master getWidth]) * [$tile_master getHeight] / $dbu / $dbu}]
set tile_power [expr {$planning_current * 1e-6 * $tile_area * $supply}]
dict for {name inst} $tiles {
  set_pdnsim_inst_power -inst $name -power $tile_power
}
set_pdnsim_net_voltage -net VDD -voltage $supply
analyze_power_grid -net VDD -vsrc $feed -voltage_file $reports/placed_drop_vdd.csv

set channel [open $reports/placed_drop_vdd.csv]
gets $channel
set worst_tile {}
set worst_cell {}
set cells 0
set sum 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  set drop [expr {1000.0 * ($supply - $voltage)}]
  set key [expr {[dict exists $tiles $inst] ? "worst_tile" : "worst_cell"}]
  if {$key eq "worst_cell"} {
    incr cells
    set sum [expr {$sum + $drop}]
  }
  if {[set $key] eq "" || $drop > [lindex [set $key] 0]} {
    set $key [list $drop $inst $x $y]
  }
}
close $channel
set file [open $reports/placed_drop.txt w]
puts $file [format "tile power %.1f mW at %.1f uA/um2" [expr {1000 * $tile_power}] $planning_current]
puts $file [format "worst tile supply pin %.1f mV (%s)" {*}[lrange $worst_tile 0 1]]
puts $file [format "worst cell %.1f mV (%s at %s, %s)" {*}$worst_cell]
puts $file [format "average of the top's cells %.1f mV" [expr {$sum / $cells}]]
close $file
