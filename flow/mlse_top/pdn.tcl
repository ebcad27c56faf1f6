source flow/common/flow.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/grid.tcl
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set grid [grid_geometry]
puts "grid: [dict get $grid bumps_x] x [dict get $grid bumps_y] bumps, M7 offset [dict get $grid m7_offset] um"

# rails, M7 on the tiles' pitch, M8 and M9 on the bumps' pitch
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -spacing [dict get $grid m7_spacing] \
  -offset [dict get $grid m7_offset] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $upper_width -pitch $upper_pitch -spacing [dict get $grid upper_spacing] \
  -offset [dict get $grid m8_offset] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $upper_width -pitch $upper_pitch -spacing [dict get $grid upper_spacing] \
  -offset [dict get $grid m9_offset] -starts_with POWER

# cut pitches that keep the deck's via spacing from M6 up. The rails' stacks to M7 also end in V6 arrays across the
# strap, whose default pitch left 27,208 V6 spacing markers (45 nm wanted)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles are fed where the M7 straps cross their M6 supply pins
define_pdn_grid -macro -name tiles -cells mlse_tile -grid_over_boundary -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
save_stage 4_pdn
