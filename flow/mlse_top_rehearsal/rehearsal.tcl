source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl
source flow/common/metal_eco.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source flow/mlse_top_spare/config.tcl
source flow/mlse_top_rehearsal/config.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
set unloaded_inputs 1
source flow/common/rehearsal.tcl
