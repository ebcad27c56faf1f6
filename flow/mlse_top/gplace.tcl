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
join_regions
global_connect
global_placement -timing_driven -routability_driven -density $placement_density

check_constrained
save_stage 6_gplace
