source flow/mlse_top/final.tcl
