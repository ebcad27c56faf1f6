source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/mlse_tile_950/config.tcl
source $::env(PNR_HOOKS)
read_corner_libraries
read_db $::env(RELEASED_DB)
read_corner_spef $::env(RELEASED_SPEF)
read_clocked_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage 10_released

set swapped [swap_to_slvt $slvt_setup_slack $slvt_hold_floor $slvt_share_limit]
set downsized [downsize_off_critical $downsize_setup_slack $downsize_keep_slack $downsize_hold_floor \
  $downsize_slew_limit]
set saved 0.0
foreach change $downsized {
  lassign $change name master
  set inst [[ord::get_db_block] findInst $name]
  set saved [expr {$saved + [area_um2 [[ord::get_db] findMaster $master]] - [area_um2 [$inst getMaster]]}]
}
puts [format "downsized %d cells, %.1f um2 saved, setup %.1f ps, hold at FF %.1f ps" [llength $downsized] $saved \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# swapped cells keep their footprint and wiring, and smaller ones their origin, so only the nets of those are
# routed again
remove_fillers
set rerouted [route_cells_again [lmap change $downsized {lindex $change 0}] 10_speed]

set file [open $::env(RESULTS_DIR)/reports/10_speed_changes.txt w]
puts $file "slvt for lvt [llength $swapped]"
puts $file [format "downsized %d, %.2f um2 saved, nets routed again %d" [llength $downsized] $saved [llength $rerouted]]
foreach name $swapped {
  puts $file "slvt $name"
}
foreach change $downsized {
  lassign $change name master
  puts $file "smaller $name $master [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
close $file

extract_spef $::env(RESULTS_DIR)/10_speed.spef
read_corner_spef $::env(RESULTS_DIR)/10_speed.spef
report_stage 10_speed
check_supplies
save_stage 10_speed
