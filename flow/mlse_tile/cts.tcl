source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_tile/config.tcl
source $::env(PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/8_placed.odb
read_constraints $::env(SDC_FILE)
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)

# the platform prices clock wires at 51 ohm/um, while the trunk's layers have 12 (M6) and 19 (M5)
set_wire_rc -clock -layers $clock_wire_layers

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tree_limits $clock_max_skew $clock_max_slew]
write_report $::env(RESULTS_DIR)/reports/9_cts_tree.txt report_cts

# read the constraints again, now that the port delays count from the mean arrival of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 9_tree

repair_design
repair_timing -setup

# the delay cells are barred with the weakest cells, but each input port needs about 50 ps of hold delay at the
# slow corner, and they give it for less area than buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 9_cts

# scan_en reaches every scan flip-flop and clock gate, so it must arrive through a tree of buffers
proc enable_tree {net level} {
  set fanout 0
  set pins 0
  set deepest $level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        lassign [enable_tree [$output getNet] [expr {$level + 1}]] below_pins below_fanout below_level
        incr pins $below_pins
        set fanout [expr {max($fanout, $below_fanout)}]
        set deepest [expr {max($deepest, $below_level)}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr pins
    }
  }
  list $pins $fanout $deepest
}
set block [ord::get_db_block]
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] pins fanout levels
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr enables
  }
}
set file [open $::env(RESULTS_DIR)/reports/9_cts_scan_en.txt w]
puts $file "scan_en: $pins of $enables enable pins through $levels buffer levels, largest fanout $fanout"
close $file
if {$levels == 0 || $pins != $enables} {
  error "scan_en reaches $pins of $enables enable pins through $levels levels of buffers"
}

check_constrained
check_supplies
save_stage 9_cts
