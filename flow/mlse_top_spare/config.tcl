# spare groups in the west and east edge columns and along the spine, each a grid whose cells put every point of
# its strip within the reach of a group, less a margin for the legaliser
set spare_reach 40
set spare_margin 4
set spare_kinds {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties 2
# rounds of routing in which a spare walled in by fixed wires moves to the next free sites
set spare_route_rounds 4

# hold at FF in the flow after the final extraction. Sign-off read release 1.1's top 0.7 ps below the flow's (5.9
# against 6.6 ps)
set spare_hold_margin 4

# fill with decap first, then plain fillers
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
