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
set padded_cells {AO331* AO332* AO333* OA331* OA332* OA333* AO222* OA222*}
set cell_padding 1
set port_buffer HB1xp67_ASAP7_75t_L

# clock tree, slew in ps at the slow corner
set clock_wire_layers {M6 M5}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 70

# timing repair
set hold_margin 4
set hold_cells {HB*_ASAP7_75t_L}
set design_repair {}
set hold_repair [list -hold_margin $hold_margin]

# routing
set routing_adjustment 0.2
# M1 carries the cells' pins alone. a router jog on it once merged with a pin around a contact, which the deck's
# V0.M1.AUX.3 rule forbids
set routing_bottom_layer M2
set routing_top_layer M6

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
