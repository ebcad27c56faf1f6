source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
open_clocked_stage 10_shift {estimate_parasitics -global_routing}

set reports $::env(RESULTS_DIR)/reports
detailed_route -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer \
  -output_drc $reports/11_route_first_drc.rpt -verbose 1

proc router_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# where the first route leaves violations, pins reached from the next track move onto it once and their nets are
# routed again. A net whose pin moved twice was left open, so later rounds only route again what the checker marks
set violations [router_violations $reports/11_route_first_drc.rpt]
set file [open $reports/11_route_rounds.txt w]
puts $file "first route: $violations router violations"
if {$violations} {
  set moved [move_jogged_pins $north_south_layer]
  puts $file "[llength $moved] pins moved one track onto their wire: $moved"
}
for {set round 1} {$violations && $round <= 3} {incr round} {
  detailed_route -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer \
    -output_drc $reports/11_route_drc.rpt -verbose 1
  set violations [router_violations $reports/11_route_drc.rpt]
  puts $file "round $round: $violations router violations"
  if {!$violations} break
}
close $file
check_routed_wiring
if {$violations} {
  error "$violations router violations are left, see $reports/11_route_drc.rpt"
}

check_supplies
save_stage 11_route
