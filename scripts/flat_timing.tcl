source flow/common/flow.tcl
source scripts/flat_design.tcl

require_files "flat timing" {LIB_FILES TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC_FILE TIMER_HOOKS}
source $::env(TIMER_HOOKS)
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

set tiles [read_flat_design "flat timing" $reports]

# the port budgets count from the mean clock arrival once the top has its tree
if {$top_routed} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)

# gates are timed as the sign-off times them, one input at a time
timer_model_signoff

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

# registers and ports of each level
set top_starts [all_inputs -no_clocks]
set top_ends [all_outputs]
set tile_registers {}
foreach register [all_registers -clock clk] {
  if {[regexp {^(u_tile[0-9]+)/} [get_full_name $register] -> tile]} {
    dict lappend tile_registers $tile $register
  } else {
    lappend top_starts $register
    lappend top_ends $register
  }
}
set all_tile_registers [concat {*}[dict values $tile_registers]]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

# one path comes back for each path group (clk, pclk, path delay, asynchronous), so the worst of them is taken
proc group_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst slack of each group of paths: inside one tile, between the levels, from tile to tile along the transmit bus,
# and the top's own, ports included
set groups [dict create \
  "top to tile" [list -from $top_starts -to $all_tile_registers] \
  "tile to top" [list -from $all_tile_registers -to $top_ends] \
  "tile to tile" [list -from $all_tile_registers -through $tile_outputs -to $all_tile_registers] \
  "top to top" [list -from $top_starts -to $top_ends]]
set group_file [open $reports/groups.txt w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set inside {}
  dict for {tile registers} $tile_registers {
    set slack [group_slack $side -from $registers -to $registers]
    if {$slack ne "" && ($inside eq "" || $slack < $inside)} {
      set inside $slack
    }
  }
  set line [format "flat timing: %-5s %-12s %8s ps" $check "inside tile" [expr {$inside eq "" ? "none" : [format %.1f $inside]}]]
  puts $line
  puts $group_file $line
  dict for {name arguments} $groups {
    set slack [group_slack $side {*}$arguments]
    if {$slack eq ""} {
      error "flat timing: no $check path in the group $name"
    }
    set line [format "flat timing: %-5s %-12s %8.1f ps" $check $name $slack]
    puts $line
    puts $group_file $line
  }
  if {$inside eq ""} {
    error "flat timing: no $check path inside a tile"
  }
}
close $group_file

# clock arrival at the registers of clk at each level, midway between early and late as the port budgets count it
proc arrival_summary {label pins} {
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "flat timing: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "flat timing: no registers in $label"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list $label [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]
}

if {$top_routed} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
      continue
    }
    set level top
    regexp {^(u_tile[0-9]+)/} [get_full_name $pin] -> level
    dict lappend clock_pins $level $pin
  }
  set rows {}
  foreach level [lsort [dict keys $clock_pins]] {
    lappend rows [arrival_summary $level [dict get $clock_pins $level]]
  }
  set top_mean [lindex [lsearch -inline -index 0 $rows top] 3]
  set tiles_all [arrival_summary "all tiles" [concat {*}[dict values [dict remove $clock_pins top]]]]
  set everything [arrival_summary "both levels" [concat {*}[dict values $clock_pins]]]
  set clock_file [open $reports/clock_arrival.txt w]
  set header [format "%-12s %9s %9s %9s %9s %12s %9s" registers count min mean max "mean - top" "clk pin"]
  puts "flat timing: clock arrival of clk at the registers, ps"
  puts $header
  puts $clock_file $header
  foreach row [concat $rows [list $tiles_all $everything]] {
    lassign $row label count low mean high
    set pin_arrival ""
    if {[string match u_tile* $label]} {
      set pin [get_pins $label/clk]
      set pin_arrival [format %.1f [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
    }
    set line [format "%-12s %9d %9.1f %9.1f %9.1f %12.1f %9s" $label $count $low $mean $high [expr {$mean - $top_mean}] $pin_arrival]
    puts $line
    puts $clock_file $line
  }
  # the earliest data at each group of tile inputs, against that tile's mean register arrival, which the tile's own
  # minimum input budget (0 ps) assumes
  set groups {dsp_* cfg_* rst_n scan_en scan_in* txb_in*}
  puts "flat timing: earliest input to the tiles against their mean register arrival, ps"
  puts $clock_file "earliest input to the tiles against their mean register arrival, ps"
  foreach group $groups {
    set earliest ""
    foreach row $rows {
      lassign $row tile count low mean high
      if {$tile eq "top"} continue
      foreach pin [get_pins -quiet $tile/$group -filter "direction == input"] {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_min_$edge]
          if {![string is double -strict $arrival]} continue
          set delivered [expr {$arrival - $mean}]
          if {$earliest eq "" || $delivered < [lindex $earliest 0]} {
            set earliest [list $delivered [get_full_name $pin]]
          }
        }
      }
    }
    if {$earliest eq ""} {
      error "flat timing: no arrival at any tile input $group"
    }
    set line [format "%-10s %8.1f  %s" $group {*}$earliest]
    puts $line
    puts $clock_file $line
  }

  lassign $everything label count low mean high
  set line [format "flat timing: skew across both levels %.1f ps, tiles' mean against the top's %+.1f ps" \
    [expr {$high - $low}] [expr {[lindex $tiles_all 3] - $top_mean}]]
  puts $line
  puts $clock_file $line
  close $clock_file
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# the router's own gate model reads some paths up to 37 ps later, for comparison only
timer_model_router
puts [format "flat timing: with gate inputs that switch together, setup %.1f ps, hold %.1f ps" [worst_slack -max] \
  [worst_slack -min]]
timer_model_signoff

# verdict on the routed levels. estimated wires and ideal clocks give no sign-off figures, so a placed top is not judged
set setup [worst_slack -max]
set hold [worst_slack -min]
if {!$top_routed} {
  puts "flat timing: NOT JUDGED, the top is placed only"
} elseif {$setup < 0 || $hold < 0} {
  error [format "flat timing: FAIL at corner %s, setup %.1f ps, hold %.1f ps" $::env(CORNER) $setup $hold]
} else {
  puts [format "flat timing: PASS at corner %s, setup %.1f ps, hold %.1f ps" $::env(CORNER) $setup $hold]
}
