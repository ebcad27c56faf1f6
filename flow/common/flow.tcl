proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_technology {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# read_sdc only warns where a query finds nothing, so the queries are wrapped while the file is read
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {"-quiet" in $args} {
        return $found
      }
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {![llength $patterns] && ![llength $found]} {
        lappend ::unmatched_queries "QUERY $args"
      }
      foreach pattern $patterns {
        if {![llength [::plain_QUERY {*}$options -quiet $pattern]]} {
          lappend ::unmatched_queries "QUERY $pattern"
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error "reading $file: $message"
  }
  if {[llength $::unmatched_queries]} {
    error "constraints in $file match nothing: [join $::unmatched_queries {; }]"
  }
}

proc set_parasitics_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc open_netlist {name} {
  read_technology
  read_libraries
  read_verilog $::env(RESULTS_DIR)/$name.v
  link_design $::env(DESIGN_NAME)
  read_constraints $::env(SDC_FILE)
  check_constrained
}

proc open_stage {previous {reader read_libraries}} {
  $reader
  read_db $::env(RESULTS_DIR)/$previous.odb
  read_constraints $::env(SDC_FILE)
  set_parasitics_model
  set_dont_use $::env(DONT_USE_CELLS)
}

# the port delays count from the mean clock arrival once the tree stands
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# legal placement, the checks of a placed design, and its netlist without the taps
proc finish_placement {stage} {
  global_connect
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  check_constrained
  check_supplies
  check_macros
  save_stage $stage
  write_verilog -remove_cells $::tap_master $::env(RESULTS_DIR)/$stage.v
}

# extraction drops the router's patches, so a routed stage is saved before it
proc extract_spef {file} {
  set_parasitics_model
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $file
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no library holds the site $name"
}

proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> size flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cells of the design's own logic, the hardened blocks apart. flip-flops are counted by name, which leaves out the
# clock gates that sequential takes in
proc count_cells {} {
  set counts [dict create cells 0 flip_flops 0 sequential 0 slvt 0 taps 0 cell_area 0.0 tap_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {$name eq $::tap_master} {
      dict incr counts taps
      dict set counts tap_area [expr {[dict get $counts tap_area] + [area_um2 $master]}]
      continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + [area_um2 $master]}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      dict incr counts flip_flops
    }
    if {[$master isSequential]} {
      dict incr counts sequential
    }
  }
  return $counts
}

proc check_constrained {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[string trim $report] ne ""} {
    error "timing is incomplete:\n$report"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
}
