# setup is repaired at the slow corner and hold at both, so every stage behind the tree loads the two together
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# the wires are loaded before the constraints are read, so that the register nearest the mean clock arrival is picked
# on real latencies
proc open_clocked_stage {previous parasitics} {
  read_corner_libraries
  read_db $::env(RESULTS_DIR)/$previous.odb
  set_parasitics_model
  set_dont_use $::env(DONT_USE_CELLS)
  {*}$parasitics
  read_clocked_constraints
  {*}$parasitics
}

proc write_report {file command} {
  file mkdir [file dirname $file]
  with_output_to_variable text $command
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# slack at both corners, the tree and the area, for the run records
proc report_stage {stage} {
  set reports $::env(RESULTS_DIR)/reports
  file mkdir $reports
  set file [open $reports/${stage}_timing.txt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      puts $file [format "%s %s worst %.1f tns %.1f" $corner $side \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
  close $file
  foreach corner {slow fast} {
    write_report $reports/${stage}_skew_$corner.txt [list report_clock_skew -corner $corner -digits 1]
    write_report $reports/${stage}_latency_$corner.txt [list report_clock_latency -corner $corner -digits 1]
  }
  write_report $reports/${stage}_setup.txt {report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1}
  write_report $reports/${stage}_hold.txt {report_checks -path_delay min -group_path_count 10 -digits 1}
  write_report $reports/${stage}_area.txt {report_design_area}
}

# the platform prices clock wires at 51 ohm/um, while the trunk's layers have 12 (M6) and 19 (M5). The constraints are
# read again once the tree stands, since the port delays then count from its mean arrival
proc build_clock_tree {args} {
  set_wire_rc -clock -layers $::clock_wire_layers
  clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
    {*}[tree_limits $::clock_max_skew $::clock_max_slew] {*}$args
  write_report $::env(RESULTS_DIR)/reports/9_cts_tree.txt report_cts

  estimate_parasitics -placement
  read_clocked_constraints
  estimate_parasitics -placement
  report_stage 9_tree
}

proc repair_design_and_timing {} {
  repair_design {*}$::design_repair
  repair_timing -setup
  repair_hold
}

# the delay cells are barred with the weakest cells and freed for hold alone, where they cost less area than buffers.
# Each input port of the tile needs about 50 ps of hold delay at the slow corner
proc repair_hold {} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$::hold_repair {*}[hold_repair_options]
  detailed_placement
  check_placement -verbose
}

proc first_global_route {stage} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::routing_adjustment
  global_route -congestion_report_file $::env(RESULTS_DIR)/reports/$stage.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $stage
}

# repair on the global routes, and route again only the nets that the repairs touched
proc repair_on_global_routes {stage repair} {
  global_route -start_incremental
  $repair
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/$stage.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $stage
}

# fill every gap in the rows, so that wells and rails run unbroken from tap to tap. The netlist leaves out the taps
# and the fillers
proc fill_and_save {stage} {
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  check_supplies
  check_macros
  save_stage $stage
  write_verilog -remove_cells [concat $::tap_master $::filler_cells] $::env(RESULTS_DIR)/$stage.v
}

# one extraction for both corners, read for each, or the fast corner keeps the estimate
proc read_corner_spef {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}
