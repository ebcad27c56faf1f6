set top $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# scan flip-flops are swapped in by the layout flow, so synthesis maps to their plain twins only
set_dont_use [concat $::env(DONT_USE_CELLS) {SDF*}]

# registers pair by name and polarity with the rtl for the equivalence check and signoff's rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach include $::env(RTL_INCLUDES) {
  lappend sources -include $include
}
foreach box $::env(BLACKBOXES) {
  lappend sources -blackbox $box
}
read_rtl -top $top {*}$sources {*}$::env(RTL_FILES)
link_design $top

# instantiated clock gates stay as written, also those that the constraints leave always open
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/1_synth.v
write_reference -findings $out/reference.findings $out/reference.v
