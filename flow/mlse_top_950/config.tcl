source flow/mlse_top/config.tcl

# threshold voltage by path on the ECO'd top of release 1.1, as in the grade's tile
set slvt_setup_slack 0
set slvt_hold_floor 10
set slvt_share_limit 0.275

# repair on the routed top where slvt alone leaves paths short. the top has no utilisation target
set repair_rounds 3
set repair_utilisation 100
set repair_setup_margin 3
set repair_hold_margin 0
