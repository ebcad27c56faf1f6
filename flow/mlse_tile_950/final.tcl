source flow/mlse_tile/final.tcl
