# options and commands that only laypnr has, for the speed grade's repair on a routed database

# sizes, pin swaps, buffers and the clock arrival of late registers on extracted wires. every round is routed and
# extracted again, and undone where it gains too little. hold repair pads only the ends that miss, since padding
# those that meet narrowly cost 281 delay cells in the full tile
proc repair_on_routes {rounds setup_margin hold_margin utilisation route_args} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -rounds $rounds -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rules] -repair_args [list -max_utilization $utilisation] \
    -hold_args [list -max_utilization $utilisation {*}[hold_repair_options]] -route_args $route_args
}
