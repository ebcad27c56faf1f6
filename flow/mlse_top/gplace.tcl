source flow/common/flow.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
open_stage 5_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set tiles [tile_instances]

# spine registers at the tile pins they serve, as near the middle of the spine as the rows allow.
# the halves' registers stand at the column nearest the centre, so every cut along the spine carries one
# dispatch, one table and one result bus
set targets {}
foreach inst [$block getInsts] {
  if {[string match $spine_registers [$inst getName]]} {
    lappend targets [list [spine_register_x $inst $middle] $inst]
  }
}
set south_top [[[dict get $tiles u_tile0] getBBox] yMax]
set north_bottom [[[dict get $tiles u_tile4] getBBox] yMin]
place_in_rows $targets [rows_between $south_top $north_bottom] $spine_row_cost
puts "spine: [llength $targets] registers fixed at their tile pins"

buffer_ports

# a tile's scan ports cross the north tile on M7, and their buffers stand in the spine below the pins. Left to the
# placer, many went to the top corners of the edge columns, and the ports' nets then ran along the die edge at up to
# 514 ps of slew
set scan_ports {}
foreach bterm [$block getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer eq "" || ![leads_to_tile $buffer]} continue
  set pin [$bterm getBBox]
  lappend scan_ports [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] $buffer]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$port_buffer_rows * $row_height}]
place_in_rows $scan_ports [rows_between [expr {$north_bottom - $band}] $north_bottom] $spine_row_cost
puts "spine: [llength $scan_ports] scan port buffers below their pins"

# the repairs would cut these nets for length, and their repeaters could stand only in the edge columns, so the nets
# are held as they are. A straight crossing reads about 140 ps of slew at the slow corner
foreach entry $scan_ports {
  foreach iterm [[lindex $entry 1] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      $net setDoNotTouch 1
    }
  }
}

join_regions
global_connect
global_placement -timing_driven -routability_driven -density $placement_density

check_constrained
save_stage 6_gplace
