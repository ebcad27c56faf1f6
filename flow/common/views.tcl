source flow/common/flow.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
read_libraries
read_db $::env(RESULTS_DIR)/12_final.odb
extract_spef $::env(RESULTS_DIR)/views_$view.spef
read_spef $::env(RESULTS_DIR)/views_$view.spef

# the level above drives the ports, so the constraints leave out the driving cell, which would count into every arc
set ::block_view 1
read_clocked_constraints

write_timing_model -library_name ${design}_$view $::env(RESULTS_DIR)/${design}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
