source flow/common/flow.tcl
source flow/mlse_tile/config.tcl
open_stage 7_stitch

estimate_parasitics -placement
repair_design

# every port meets a buffer alone, so that the top sees one known load or driver on each pin
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength [lsearch -all -inline -not -regexp $masters {^(BUF|INV)}]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net
  }
}

finish_placement 8_placed
