source flow/mlse_tile/config.tcl

# threshold voltage by path: every lvt cell on a path under this setup slack at SS takes its slvt twin, unless an
# output of the cell is under the hold floor at FF, since slvt shortens the early paths through it too
set slvt_setup_slack 0
set slvt_hold_floor 10

# downsizing off the critical cones pays for the sizes that the repair on the routes buys. A cell is made smaller
# only where all its outputs keep this much setup slack at SS and hold slack at FF before and after, and its nets'
# slew stays well under the library's limit
set downsize_setup_slack 100
set downsize_keep_slack 50
set downsize_hold_floor 20
set downsize_slew_limit 120

# repair on the routed tile inside the released core, whose cells fill it to 52%
set repair_rounds 6
set repair_utilisation 52
set repair_setup_margin 3
set repair_hold_margin 0
