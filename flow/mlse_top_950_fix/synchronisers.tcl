source flow/mlse_top_fix/synchronisers.tcl
