source flow/common/flow.tcl
source flow/mlse_tile/config.tcl
open_stage 8_placed

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# timing at the slow corner, wires estimated from placement, ideal clock
estimate_parasitics -placement
report_wns > $reports/placed_wns.txt
report_tns > $reports/placed_tns.txt
report_worst_slack -max > $reports/placed_setup_worst.txt
report_worst_slack -min > $reports/placed_hold_worst.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_logic_depth_histogram > $reports/placed_depth.txt

# cells, flip-flops, threshold flavours and utilisation
set counts [count_cells]
set area [expr {[dict get $counts cell_area] + [dict get $counts tap_area]}]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set file [open $reports/placed_cells.txt w]
puts $file [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $file [format "cells %d, registers %d, taps %d" [dict get $counts cells] [dict get $counts flip_flops] [dict get $counts taps]]
puts $file [format "cell area %.1f um2, with taps %.1f um2" [dict get $counts cell_area] $area]
puts $file [format "utilisation %.1f %%" [expr {100 * $area / $core_area}]]
puts $file [format "slvt %.1f %% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $file

# congestion from a global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
