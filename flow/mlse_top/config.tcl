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
set port_buffer_rows 6

# clock tree, slew in ps at the slow corner
set clock_wire_layers {M6 M5}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 70

# timing repair
# the routed and extracted wires took up to 5.7 ps of hold at FF from what the global routes promised (input ports
# into the framer), and up to 9 ps on the shift links into and out of the apb registers. Scan shift is repaired to
# the same margin, since a larger one there padded 1,547 functional paths that the functional repair had closed
set hold_margin 10
# setup slack that hold repair keeps. Without it the delay cells on the tail estimator's adder outputs left +2 ps
set hold_setup_margin 30
# percent of each slew limit kept in hand, since the extracted wires read up to 5% slower than the global routes
set slew_margin 10
set hold_cells {HB*_ASAP7_75t_L}
set design_repair [list -slew_margin $slew_margin]
set hold_repair [list -hold_margin $hold_margin -setup_margin $hold_setup_margin]

# eco on the routed top. Sign-off's own extraction read up to 0.6 ps less hold than the flow's on the sample inputs,
# so the ends under 3 ps get a delay cell. More than a few such ends means the repair before routing fell short.
# On long nets it read up to 7% more slew, so nets within 10% of their limit are repaired
set eco_hold_margin 3
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_max_ends 20
set eco_slew_margin 10

# routing: signals up to M7, and M8 and M9 are left to the supply. The spine was sized against the router's own
# capacities, and a 20% derating of M2 to M7 overflowed its horizontal layers by 1,194 tracks
set routing_adjustment 0.0
# M1 is left to pin access. Routed on M1 as well, the spine's dense repair buffers had their pins walled in, and
# two shorts there outlasted every round of the router
set routing_bottom_layer M2
set routing_top_layer M7

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
