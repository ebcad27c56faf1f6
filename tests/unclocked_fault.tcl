source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl

# a flip-flop that is no spare, clocked from a spare tie net, must stop the spare levels' final check
read_corner_libraries
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set net [$block findNet spare_00_low0]
if {$net eq "NULL"} {
  error "the layout has no tie net spare_00_low0"
}
set flop [odb::dbInst_create $block [find_master SDFHx1_ASAP7_75t_L] unclocked_probe]
foreach pin {CLK D SI SE} {
  [$flop findITerm $pin] connect $net
}
read_clocked_constraints
file mkdir $::env(FAULT_DIR)
if {![catch {check_constrained_spares $::env(FAULT_DIR)/unclocked.txt} message]} {
  error "the final check passed an unclocked flip-flop that is no spare"
}
puts "the final check fails as it must: [lindex [split $message \n] 1]"
