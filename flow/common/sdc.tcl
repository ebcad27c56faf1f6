source flow/common/flow.tcl

# the constraints of one mode as the routed layout reads them, with every query and helper resolved
read_libraries
read_db $::env(RESULTS_DIR)/12_final.odb
read_clocked_constraints
write_sdc $::env(SDC_OUT)
