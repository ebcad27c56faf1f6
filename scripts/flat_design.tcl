# every named variable must be set and every file in it must exist
proc require_files {label names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$label: $name is not set"
    }
    foreach file $::env($name) {
      if {![file isfile $file]} {
        error "$label: $file ($name) is missing"
      }
    }
  }
}

# both levels linked flat, every copy of the tile with the tile's parasitics; returns the tiles
proc read_flat_design {label reports} {
  read_libraries
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design -no_black_boxes mlse_top]} {
    error "$label: mlse_top does not link, a cell is missing from the libraries"
  }
  set tiles [get_cells -filter "ref_name == mlse_tile" *]
  if {[llength $tiles] != 8} {
    error "$label: the top holds [llength $tiles] instances of mlse_tile, not 8"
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
  puts "$label: [llength $missing] driven nets without complete parasitics\
    (not counted: $open_drivers outputs that drive nothing, $tie_drivers tie cells)"
  if {[llength $missing]} {
    error "$label: [llength $missing] nets lack parasitics, first [lrange $missing 0 9]"
  }
  return $tiles
}
