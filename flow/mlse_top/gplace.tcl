source flow/common/flow.tcl
source flow/mlse_top/config.tcl
open_stage 5_scan

buffer_ports
global_connect
global_placement -timing_driven -routability_driven -density $placement_density

check_constrained
save_stage 6_gplace
