source flow/common/flow.tcl

read_libraries
read_db $::env(PLACED_DB)
set_parasitics_model
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
