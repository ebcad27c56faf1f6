source flow/common/flow.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
read_libraries
read_db $::env(RESULTS_DIR)/12_final.odb
set_parasitics_model
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/views_$view.spef
read_spef $::env(RESULTS_DIR)/views_$view.spef

# the level above drives the ports, so the constraints leave out the driving cell, which would count into every arc
set ::block_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$view $::env(RESULTS_DIR)/${design}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
