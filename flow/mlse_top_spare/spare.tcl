source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source flow/mlse_top_spare/config.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
read_corner_libraries
read_db $::env(RELEASED_DB)
read_corner_spef $::env(RELEASED_SPEF)
read_clocked_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage 11_released

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports

# the top's own cells lie in the edge columns beside the tile rows and in the spine between them
set core [$block getCoreArea]
set tiles [dict values [tile_instances]]
set west [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low [tcl::mathfunc::max {*}[lmap inst $tiles {
  expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : [$core yMin]}
}]]
set spine_high [tcl::mathfunc::min {*}[lmap inst $tiles {
  expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [$core yMax]}
}]]
set strips [list \
  [list [$core xMin] [$core yMin] $west [$core yMax]] \
  [list $west $spine_low $east $spine_high] \
  [list $east [$core yMin] [$core xMax] [$core yMax]]]
set centres {}
foreach strip $strips {
  lappend centres {*}[spare_centres [lmap value $strip {expr {double($value) / $dbu}}] $spare_reach $spare_margin]
}

set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
  set own_area [expr {$own_area + [area_um2 $master]}]
}
set group_area [expr {$spare_ties * [area_um2 [find_master $spare_tie]]}]
foreach kind $spare_kinds {
  set group_area [expr {$group_area + [area_um2 [find_master $kind]]}]
}
puts [format "spares: %d groups of %.3f um2, %.2f um2, %.2f%% of the top's own %.2f um2" [llength $centres] $group_area \
  [expr {[llength $centres] * $group_area}] [expr {100 * [llength $centres] * $group_area / $own_area}] $own_area]

# spares
set spares [place_spare_groups $centres $spare_kinds $spare_tie $spare_ties]

# the ties' routes, with the wiring of the clock nets and the input ports' nets fixed. The stage also compares that
# wiring with the released top's below
set held [held_nets]
write_net_names $held $reports/11_spare_held.txt
set routed [signal_nets $spares]
route_beside_held $routed $held 11_spare $spare_route_rounds

extract_spef $::env(RESULTS_DIR)/11_spare.spef
read_corner_spef $::env(RESULTS_DIR)/11_spare.spef
report_stage 11_spare
puts [format "after the spare routes: setup %.1f ps, hold at SS %.1f ps, at FF %.1f ps" [worst_slack -max -corner slow] \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

set file [open $reports/11_spare_changes.txt w]
puts $file [format "groups %d, spare cells %d, area %.2f um2" [llength $centres] [llength $spares] \
  [expr {[llength $centres] * $group_area}]]
puts $file "nets routed [llength $routed]"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $file [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

check_supplies
save_stage 11_spare

# the held nets' wiring against the released top's
puts [exec python3 scripts/compare_wiring.py $::env(RELEASED_DEF) $::env(RESULTS_DIR)/11_spare.def --nets $reports/11_spare_held.txt]
