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

# the port delays count from the mean clock arrival once the tree stands. the wires are loaded before the
# constraints are read, so that the register nearest the mean is picked on real latencies
proc open_clocked_stage {previous parasitics} {
  read_corner_libraries
  read_db $::env(RESULTS_DIR)/$previous.odb
  set_parasitics_model
  set_dont_use $::env(DONT_USE_CELLS)
  {*}$parasitics
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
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
