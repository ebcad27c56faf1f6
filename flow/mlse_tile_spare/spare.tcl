source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl
source flow/mlse_tile/config.tcl
source flow/mlse_tile_spare/config.tcl
source $::env(PNR_HOOKS)
read_corner_libraries
read_db $::env(RELEASED_DB)
read_corner_spef $::env(RELEASED_SPEF)
read_clocked_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage 10_released

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# core and cell area as the floorplan check counts them: every cell but the fill
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
proc placed_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [area_um2 $master]}]
  }
  return $area
}
set released_area [placed_area]

# area of the groups, to be freed with the hold allowance
set centres [spare_centres $core_box $spare_reach $spare_margin]
set group_area [expr {$spare_ties * [area_um2 [find_master $spare_tie]]}]
foreach kind $spare_kinds {
  set group_area [expr {$group_area + [area_um2 [find_master $kind]]}]
}
set spare_area [expr {[llength $centres] * $group_area}]
set goal [expr {$spare_area + $recovery_hold_allowance - ($recovery_utilisation * $core_area - $released_area)}]
puts [format "spares: %d groups of %.3f um2, %.2f um2 with the ties; core %.1f um2, released cells %.2f um2 (%.3f%%), area to free %.2f um2" \
  [llength $centres] $group_area $spare_area $core_area $released_area [expr {100 * $released_area / $core_area}] $goal]

# area recovery
set kept [recovery_kept_cells $recovery_tree_ports]
lassign [recover_area $goal $kept $recovery_setup_slack $recovery_keep_slack $recovery_hold_floor $recovery_slew_limit \
  $recovery_rounds] saved downsized
puts [format "recovery: %d cells smaller, %.2f um2 saved of %.2f, %d cells kept as they are; setup %.1f ps, hold at FF %.1f ps" \
  [llength $downsized] $saved $goal [dict size $kept] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
if {$saved < $goal} {
  error [format "recovery freed %.2f um2 of the %.2f needed" $saved $goal]
}

# spares
set spares [place_spare_groups $centres $spare_kinds $spare_tie $spare_ties]

# routes of the ties and of the smaller cells' nets, with the wiring of the clock nets and the input ports' nets
# fixed. The stage also compares that wiring with the released tile's below
set held [held_nets]
write_net_names $held $reports/11_spare_held.txt
set routed [signal_nets [concat [lmap change $downsized {$block findInst [lindex $change 0]}] $spares]]
route_beside_held $routed $held 11_spare $spare_route_rounds

extract_spef $::env(RESULTS_DIR)/11_spare.spef
read_corner_spef $::env(RESULTS_DIR)/11_spare.spef
report_stage 11_spare
puts [format "after the spare routes: setup %.1f ps, hold at SS %.1f ps, at FF %.1f ps" [worst_slack -max -corner slow] \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# what the stage changed
set file [open $reports/11_spare_changes.txt w]
puts $file [format "groups %d, spare cells %d, area %.2f um2" [llength $centres] [llength $spares] $spare_area]
puts $file [format "smaller %d, %.2f um2 saved" [llength $downsized] $saved]
puts $file "nets routed again [llength $routed]"
puts $file [format "utilisation %.3f%%" [expr {100 * [placed_area] / $core_area}]]
foreach change $downsized {
  lassign $change name master
  puts $file "smaller $name $master [[[$block findInst $name] getMaster] getName]"
}
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $file [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

check_supplies
save_stage 11_spare

# the held nets' wiring against the released tile's
puts [exec python3 scripts/compare_wiring.py $::env(RELEASED_DEF) $::env(RESULTS_DIR)/11_spare.def --nets $reports/11_spare_held.txt]
