source flow/common/flow.tcl

# the constraints of one mode as the routed layout reads them, with every query and helper resolved
read_libraries
read_db $::env(RESULTS_DIR)/12_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
