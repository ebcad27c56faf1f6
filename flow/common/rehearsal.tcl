read_corner_libraries
read_db $::env(SPARE_DB)
read_corner_spef $::env(SPARE_SPEF)
read_clocked_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage 13_spare

# the inverter pair on a net in the densest window, from the spare group nearest to it
set reports $::env(RESULTS_DIR)/reports
lassign [densest_window $rehearsal_window] x y area
set group [nearest_group $x $y]
set inverters {}
set flop ""
foreach index [lsort -integer [lsearch -all -inline -regexp [dict keys $group] {^\d+$}]] {
  set inst [dict get $group $index]
  if {[string match INV* [[$inst getMaster] getName]]} {
    lappend inverters $inst
  }
  if {$flop eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
set net [rehearsal_net $x $y $rehearsal_setup_slack]
puts [format "densest window at %.1f %.1f um, %.1f um2 of cells; net %s, inverters %s and %s" $x $y $area \
  [$net getName] [[lindex $inverters 0] getName] [[lindex $inverters 1] getName]]
set changed [insert_inverter_pair $net [lindex $inverters 0] [lindex $inverters 1]]

# a spare flip-flop of the same group into the nearest chain, on its neighbour's clock leaf and scan enable
lassign [stitch_spare_flop $flop] link chain clock enable tie
lappend changed $link $chain $clock $enable $tie

# a metal-only change: no cell moves, so the router has one round, and the clock leaf and the scan enable keep their
# wires and only gain the spare's pins
set changed [lsort -unique $changed]
set held {}
foreach net [held_nets] {
  if {$net ni $changed} {
    lappend held $net
  }
}
write_net_names $changed $reports/13_rehearsal_nets.txt
write_net_names $held $reports/13_rehearsal_held.txt
route_beside_held $changed $held 13_rehearsal 1 [list $clock $enable]

set results $::env(RESULTS_DIR)
save_stage 12_final
write_verilog -remove_cells [concat $tap_master $filler_cells $decap_cells] $results/12_final.v
extract_spef $results/12_final.spef
read_corner_spef $results/12_final.spef
report_stage 13_rehearsal
check_constrained_spares $reports/13_rehearsal_unclocked.txt $unloaded_inputs
write_sdc $results/12_final.sdc
puts [exec python3 scripts/compare_wiring.py $::env(SPARE_DEF) $results/12_final.def --nets $reports/13_rehearsal_held.txt]
