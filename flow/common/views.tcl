source flow/common/flow.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
read_libraries
read_db $::env(RESULTS_DIR)/12_final.odb
extract_spef $::env(RESULTS_DIR)/views_$view.spef
read_spef $::env(RESULTS_DIR)/views_$view.spef

# the level above drives the ports, so the constraints leave out the driving cell, which would count into every arc
set ::block_view 1
read_clocked_constraints

write_timing_model -library_name ${design}_$view $::env(RESULTS_DIR)/${design}_$view.lib

# clock latency of the registers of clk from an ideal edge at the port: their mean, midway between early and late,
# from which port budgets count, and the view's max_clock_tree_path at zero slew, which the level above takes as
# the latency of the whole block
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
    continue
  }
  set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  incr count
}
if {!$count} {
  error "no register of clk in $design"
}

set channel [open $::env(RESULTS_DIR)/${design}_$view.lib]
set liberty [read $channel]
close $channel
set pattern {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+),.*?cell_fall\([^)]*\) \{\s*values\("([0-9.]+),}
if {![regexp $pattern $liberty -> latest_rise latest_fall]} {
  error "no max_clock_tree_path of clk in ${design}_$view.lib"
}

set file [open $::env(RESULTS_DIR)/${design}_$view.latency w]
puts $file [format "registers %d" $count]
puts $file [format "mean_ps %.2f" [expr {$sum / $count}]]
puts $file [format "view_ps %.2f" [expr {($latest_rise + $latest_fall) / 2.0}]]
close $file

if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
