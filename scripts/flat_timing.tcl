source flow/common/flow.tcl

foreach name {LIB_FILES TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing: $name is not set"
  }
  foreach file $::env($name) {
    if {![file isfile $file]} {
      error "flat timing: $file ($name) is missing"
    }
  }
}
if {$::env(TOP_PARASITICS) ni {extracted estimated}} {
  error "flat timing: TOP_PARASITICS must be extracted or estimated, not '$::env(TOP_PARASITICS)'"
}
set top_routed [expr {$::env(TOP_PARASITICS) eq "extracted"}]
set reports $::env(REPORT_DIR)
file mkdir $reports

puts "flat timing: corner $::env(CORNER)"
puts "flat timing: top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_PARASITICS) ($::env(TOP_SPEF))"
puts "flat timing: tile netlist $::env(TILE_NETLIST), parasitics extracted ($::env(TILE_SPEF))"
if {!$top_routed} {
  puts "flat timing: THE TOP IS NOT ROUTED. Its wires are estimated from placement and it has no clock tree, so clocks"
  puts "flat timing: are ideal at both levels and skew and insertion delay are not measured. These are no sign-off figures."
}

# both levels, linked flat
read_libraries
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes mlse_top]} {
  error "flat timing: mlse_top does not link, a cell is missing from the libraries"
}
set tiles [get_cells -filter "ref_name == mlse_tile" *]
if {[llength $tiles] != 8} {
  error "flat timing: the top holds [llength $tiles] instances of mlse_tile, not 8"
}

# every copy of the tile takes the tile's parasitics under its own instance
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)

# every driver that reaches a load must have complete parasitics, which also catches a port net that was not
# joined across the tile boundary. Tie cells are left out because estimates from placement skip constant nets
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set channel [open $reports/annotation.txt]
set lines [split [read $channel] \n]
close $channel
set open_drivers 0
set tie_drivers 0
set missing {}
foreach line $lines {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {![llength $loads]} {
    incr open_drivers
  } elseif {[llength $driver] && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    incr tie_drivers
  } else {
    lappend missing $name
  }
}
puts "flat timing: [llength $missing] driven nets without complete parasitics\
  (not counted: $open_drivers outputs that drive nothing, $tie_drivers tie cells)"
if {[llength $missing]} {
  error "flat timing: [llength $missing] nets lack parasitics, first [lrange $missing 0 9]"
}

# the port budgets count from the mean clock arrival once the top has its tree
if {$top_routed} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)

set tile_pins [get_pins -of_objects $tiles]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts [format "flat timing: %-5s worst slack %8.1f ps, tns %10.1f ps" $check [worst_slack -$side] [total_negative_slack -$side]]
  report_checks -path_delay $side -format full_clock_expanded -group_path_count 5 -sort_by_slack -digits 1 > $reports/${check}_paths.txt
  report_checks -path_delay $side -through $tile_pins -format full_clock_expanded -group_path_count 5 -digits 1 \
    > $reports/${check}_tile_boundary.txt
  puts "flat timing: worst $check path through a tile pin"
  report_checks -path_delay $side -through $tile_pins -format end -group_path_count 1 -digits 1
}

if {$top_routed} {
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
