source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl
source flow/common/metal_eco.tcl
source flow/mlse_tile/config.tcl
source flow/mlse_tile_spare/config.tcl
source flow/mlse_tile_rehearsal/config.tcl
source $::env(PNR_HOOKS)
set unloaded_inputs 0
source flow/common/rehearsal.tcl
