# floorplan
set site asap7sc7p5t
set m7_pitch 9.984
set channel_min 2.0
set channel_max 10.0
set spine_height 20.0
set spine_halo 1.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set north_south_layer M7
set west_east_layer M4
set pin_step 4

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m7_width 0.544
set bump_pitch 50.0
set bump_pad 20.0
set upper_pitch 5.0
set upper_width 1.5
# 0.4 ohm a square, given per micron of a wire of the layer's 0.04 um default width
set upper_resistance 0.01
set supply 0.7
set planning_current 4.0

# scan
set top_chains 20
set scan_chain_limit 300
set scan_chain_no_end {*.u_first}

# placement
set placement_density 0.55
set spine_registers spine_col*
# a spine register takes a row further from the middle rather than move one row height along it
set spine_row_cost 270
