source flow/common/flow.tcl

# clock arrival at every register and tile clock pin of a routed top, on its extracted wires, one corner a session
read_libraries
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)
read_clocked_constraints

set file [open $::env(ARRIVAL_FILE) w]
set clocks {clk pclk}
if {[info exists ::env(ARRIVAL_CLOCKS)]} {
  set clocks $::env(ARRIVAL_CLOCKS)
}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $file [format "%s\t%s\t%.2f\t%.2f" $clock [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
}
close $file
