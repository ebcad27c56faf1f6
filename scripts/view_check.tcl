source flow/common/flow.tcl
source scripts/flat_design.tcl

set label "view check"
require_files $label {LIB_FILES SDC_FILE TOP_NETLIST}
foreach name {SIDE CORNER REPORT_DIR TOLERANCE INPUT_HOLD_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$label: $name is not set"
  }
}
set side $::env(SIDE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports

# port groups: name, direction, patterns
set groups {
  smp      input  {smp_*}
  txb_in   input  {txb_in*}
  apb_in   input  {apb_addr* apb_sel apb_enable apb_write apb_wdata*}
  scan_in  input  {scan_en scan_in*}
  dec      output {dec_*}
  txb_out  output {txb_out*}
  apb_out  output {apb_rdata* apb_ready apb_slverr}
  scan_out output {scan_out*}
}

# worst setup and hold slack of each group, written as a table of group, check, slack, startpoint and endpoint
proc write_group_slacks {file} {
  set channel [open $file w]
  foreach {group direction patterns} $::groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      error "$::label: no port matches the group $group ($patterns)"
    }
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check path_delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $path_delay $ends $ports -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        error "$::label: no $check path $ends the group $group"
      }
      report_checks -path_delay $path_delay $ends $ports -format full_clock_expanded -digits 1 \
        > $::reports/${::side}_${group}_$check.txt
      puts $channel [format "%s\t%s\t%.2f\t%s\t%s" $group $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $channel
}

proc read_table {file columns} {
  if {![file isfile $file]} {
    error "$::label: $file is missing"
  }
  set channel [open $file]
  set rows {}
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != $columns} {
      error "$::label: $file: cannot read the line '$line'"
    }
    lappend rows $fields
  }
  close $channel
  return $rows
}

proc read_latency_file {file} {
  if {![file isfile $file]} {
    error "$::label: $file is missing"
  }
  set channel [open $file]
  set values [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\w+) ([-0-9.]+)$} $line -> key value]} {
      error "$::label: $file: cannot read the line '$line'"
    }
    dict set values $key $value
  }
  close $channel
  foreach key {registers mean_ps} {
    if {![dict exists $values $key]} {
      error "$::label: $file gives no $key"
    }
  }
  return $values
}

# {min rise} {max rise} {min fall} {max fall} of a clock pin's tree path in a Liberty view, at zero input slew
proc view_tree_path {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$::label: $file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set found [dict create]
  foreach group [lrange [split [string map {"timing()" \u0001} $body] \u0001] 1 end] {
    if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} {
      continue
    }
    foreach {match edge template values} [regexp -all -inline {cell_(rise|fall)\((\w+)\) \{\s*values\("([^"]*)"\)} $group] {
      regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
      if {![info exists index] || [lindex [split $index ,] 0] != 0} {
        error "$::label: $file: the tree path table $template of $pin does not start at zero slew"
      }
      unset index
      dict set found $side $edge [lindex [split $values ,] 0]
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $found $side $edge]} {
        error "$::label: $file gives no $side clock tree path ($edge) for $pin"
      }
    }
  }
  return $found
}

switch $side {
  flat {
    # both levels' routed netlists and parasitics, as flat timing reads them
    require_files $label {TOP_SPEF TILE_NETLIST TILE_SPEF}
    set views [read_table $reports/latency.tsv 6]
    read_flat_design $label $reports
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)

    # the view's ideal clock can't credit the common clock path of an output's register and the reference register,
    # so neither does this run. Flat timing, with that credit, reads outputs 14 to 25 ps better at SS
    set ::sta_crpr_enabled 0

    # the flat reference register, and the view's reference register as the flat run sees it
    set channel [open $reports/flat_reference.tsv w]
    foreach row $views {
      lassign $row clock registers mean view_pin
      set reference [lindex [at_mean_arrival $clock] 3]
      set view_reference [get_pins $view_pin]
      puts $channel [format "%s\t%.2f\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $clock [mean_clock_arrival $clock] \
        [get_full_name $reference] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
        [get_property $view_reference arrival_min_rise] [get_property $view_reference arrival_max_rise]]
    }
    close $channel
    write_group_slacks $reports/flat_slack.tsv
  }

  latency {
    # the top on the tiles' views and without drivers at its ports, as its own views were written, gives each clock's
    # mean register arrival and the register nearest it
    require_files $label {TOP_SPEF}
    read_libraries
    read_verilog $::env(TOP_NETLIST)
    if {![link_design -no_black_boxes mlse_top]} {
      error "$label: mlse_top does not link on the tiles' views"
    }
    read_spef $::env(TOP_SPEF)
    set ::block_view 1
    read_clocked_constraints
    set channel [open $reports/latency.tsv w]
    foreach clock {clk pclk} {
      set registers [dict size [lindex [dict values [::clock_arrival::sinks $clock]] 0]]
      set reference [lindex [at_mean_arrival $clock] 3]
      puts $channel [format "%s\t%d\t%.2f\t%s\t%.2f\t%.2f" $clock $registers [mean_clock_arrival $clock] \
        [get_full_name $reference] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
    }
    close $channel
  }

  view {
    require_files $label {VIEW_LIB VIEW_LATENCY}
    set flat [read_table $reports/flat_slack.tsv 5]
    set measured [read_table $reports/latency.tsv 6]
    set flat_references [read_table $reports/flat_reference.tsv 7]

    # the wrapper carries the ports of the routed netlist onto one instance of the view
    set ports {}
    set channel [open $::env(TOP_NETLIST)]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
      } elseif {[llength $ports]} {
        break
      }
    }
    close $channel
    if {![llength $ports]} {
      error "$label: no port declarations in $::env(TOP_NETLIST)"
    }
    set wrapper $reports/mlse_top_view.v
    set channel [open $wrapper w]
    puts $channel "// generated by scripts/view_check.tcl from the ports of $::env(TOP_NETLIST)"
    puts $channel "module mlse_top_view ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      puts $channel "  [string trim [join [lrange $port 0 1]]] [lindex $port 2];"
    }
    puts $channel "  mlse_top u_view ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_libraries
    read_liberty $::env(VIEW_LIB)
    read_verilog $wrapper
    if {![link_design -no_black_boxes mlse_top_view]} {
      error "$label: the wrapper does not link to the view"
    }
    if {[get_property [get_cells u_view] is_macro] != 1} {
      error "$label: u_view is no macro from $::env(VIEW_LIB)"
    }
    read_constraints $::env(SDC_FILE)

    # budgets count from the register nearest the mean arrival, late for max paths and early for min paths, which
    # derates and the clock port's driver set some 15% apart. With no register in the wrapper, the clocks stay ideal
    # and carry the flat run's early and late reference arrival as their latency. The mean alone, as the .latency
    # file gives it, read every port group 14 to 42 ps better than flat timing at SS. The file must still agree with
    # the layout's mean, and it gives clk alone
    set latency [read_latency_file $::env(VIEW_LATENCY)]
    set references [dict create]
    foreach row $measured {
      lassign $row clock registers mean pin early late
      dict set references $clock view [list $mean $pin $early $late]
      if {$clock eq "clk" && abs($mean - [dict get $latency mean_ps]) > 1.0} {
        error "$label: $::env(VIEW_LATENCY) gives a mean arrival of [dict get $latency mean_ps] ps, the layout\
          $mean ps: the view is from another run"
      }
    }
    foreach row $flat_references {
      lassign $row clock mean pin early late view_early view_late
      dict set references $clock flat [list $mean $pin $early $late $view_early $view_late]
    }
    foreach clock {clk pclk} {
      foreach run {view flat} {
        if {![dict exists $references $clock $run]} {
          error "$label: no $run reference arrival for $clock"
        }
      }
      lassign [dict get $references $clock view] mean view_pin view_early view_late
      lassign [dict get $references $clock flat] flat_mean flat_pin flat_early flat_late flat_view_early flat_view_late
      set_clock_latency -min $flat_early [get_clocks $clock]
      set_clock_latency -max $flat_late [get_clocks $clock]

      # an ideal clock stands at the view's registers, so the timer takes the view's tree path off at its pin.
      # the pin gets that path back, and the view's arcs then count from an ideal edge like the .latency file.
      # the flat run adds the clock port's driving cell and its slow edge into the root buffer, some 60 ps at SS,
      # which the pin takes over as the difference of the two runs at the view's reference register
      set shift [dict create min [expr {$flat_view_early - $view_early}] max [expr {$flat_view_late - $view_late}]]
      set path [view_tree_path $::env(VIEW_LIB) $clock]
      foreach bound {min max} {
        foreach edge {rise fall} {
          set_clock_latency -$bound -$edge [expr {[dict get $path $bound $edge] + [dict get $shift $bound]}] \
            -clock [get_clocks $clock] [get_pins u_view/$clock]
        }
      }
      puts [format "%s: %s reference %s, %.2f early, %.2f late; view mean %.2f, reference %s, %.2f early, %.2f late,\
        clock port %.2f early, %.2f late" $label $clock $flat_pin $flat_early $flat_late $mean $view_pin \
        $view_early $view_late [dict get $shift min] [dict get $shift max]]
    }
    write_group_slacks $reports/view_slack.tsv
    set view [read_table $reports/view_slack.tsv 5]

    # differences beyond the tolerance fail. The view lumps an input's net into its pin capacitance, so the
    # constraints' driving cell is slower into it than into the extracted net of the flat run (6 ps on smp_data[31],
    # 12.4 fF, at every corner). Input hold then reads better in the view, by up to the larger input hold tolerance
    set tolerance $::env(TOLERANCE)
    set input_hold_tolerance $::env(INPUT_HOLD_TOLERANCE)
    set channel [open $reports/table.txt w]
    set header [format "%-8s %-8s %-5s %10s %10s %10s" corner group check flat view difference]
    puts $header
    puts $channel $header
    set directions [dict create]
    foreach {group direction patterns} $groups {
      dict set directions $group $direction
    }
    set failures {}
    foreach flat_row $flat view_row $view {
      lassign $flat_row group check flat_slack
      lassign $view_row view_group view_check view_slack
      if {$group ne $view_group || $check ne $view_check} {
        error "$label: the flat and view tables differ in their rows ($group $check, $view_group $view_check)"
      }
      set difference [expr {$view_slack - $flat_slack}]
      set limit $tolerance
      if {$check eq "hold" && [dict get $directions $group] eq "input" && $difference > 0} {
        set limit $input_hold_tolerance
      }
      set line [format "%-8s %-8s %-5s %10.1f %10.1f %10.1f" $corner $group $check $flat_slack $view_slack $difference]
      if {abs($difference) > $limit} {
        append line "  over $limit"
        lappend failures "$group $check"
      }
      puts $line
      puts $channel $line
    }
    close $channel
    if {[llength $failures]} {
      error "$label: $corner: view and flat slack differ beyond the tolerance in [join $failures {, }]"
    }
    puts "$label: $corner: every group within $tolerance ps, input hold within $input_hold_tolerance ps"
  }

  default {
    error "$label: SIDE must be flat, latency or view, not '$side'"
  }
}
