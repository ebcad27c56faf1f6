# floorplan
set aspect_ratio 1.5
set utilisation_after_scan 0.48
set core_margin 1.08
set site asap7sc7p5t
set txb_column_width 3.24

# pins
set txb_layer M4
set north_layer M5
set scan_pin_gap 0.432

# taps and power grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.576 spacing 0.096 pitch 5.4 offset 0.513}

# scan
set scan_chain_limit 300
set scan_chain_no_end {*.u_first}

# placement
set placement_density 0.60
