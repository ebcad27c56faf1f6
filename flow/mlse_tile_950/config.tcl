source flow/mlse_tile/config.tcl

# threshold voltage by path: lvt cells on paths under this setup slack at SS take their slvt twins, the worst first,
# up to a share of slvt cells under the specification's 28%. the slack is wider than the miss, because flat timing
# of both levels read up to 37 ps more than the tile alone on paths that met by 9 ps, where its timer counted gate
# inputs that switch together
set slvt_setup_slack 45
set slvt_hold_floor 10
set slvt_share_limit 0.278

# downsizing off the critical cones pays for the sizes that the repair on the routes buys. a cell is made smaller
# only where all its outputs keep this much setup slack at SS and hold slack at FF before and after, and its nets'
# slew stays well under the library's limit
set downsize_setup_slack 100
set downsize_keep_slack 50
set downsize_hold_floor 20
set downsize_slew_limit 120

# registers that launch late paths and take their own data with time to spare are clocked earlier, by a net of the
# tree near them, as far as the paths need and their launch's hold allows. the tree at FF is about 0.6 times as long
# as at SS
set advance_margin 5
set advance_input_slack 20
set advance_hold_floor 3
set advance_reach 20
set advance_fast_share 0.6

# repair on the routed tile inside the released core, whose cells fill it to 52%
set repair_rounds 6
set repair_utilisation 52
set repair_setup_margin 3
set repair_hold_margin 0
