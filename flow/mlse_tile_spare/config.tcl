# spare groups. A grid of groups over the core puts every cell within the reach of one, less a margin for the
# legaliser, which spreads a group over the nearest free sites
set spare_reach 30
set spare_margin 3.9
set spare_kinds {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties 2
# rounds of routing in which a spare walled in by fixed wires moves to the next free sites
set spare_route_rounds 4

# area recovery. The routed tile fills its core to 52%, so the spares, their ties and room for hold repair are paid
# for by smaller drives on paths with slack to spare at both corners
set recovery_utilisation 0.52
set recovery_hold_allowance 0.4
set recovery_setup_slack 45
set recovery_keep_slack 42
set recovery_hold_floor 20
set recovery_slew_limit 200
set recovery_tree_ports {scan_en rst_n test_mode}
set recovery_rounds 20

# hold at FF in the flow after the final extraction. Sign-off read the released tile's hold at FF 1.2 ps below the
# flow's (0.6 against 1.8 ps)
set spare_hold_margin 1.2

# fill with decap first, then plain fillers
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
