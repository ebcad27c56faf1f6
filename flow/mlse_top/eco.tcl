source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/11_route.odb

set results $::env(RESULTS_DIR)
set reports $results/reports
extract_spef $results/11_eco_before.spef
read_corner_spef $results/11_eco_before.spef
read_clocked_constraints
report_stage 11_eco_before

# cells as they stand, so that only the cells that the eco adds or resizes move
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# sign-off's own extraction read up to 7% more slew than the flow's on long nets, so nets over the limit less the
# margin are split or their drivers resized
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $eco_slew_margin

# register pins that the wires leave under the hold margin at either corner
set ends {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
      -group_path_count 5000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[get_ports -quiet $name] ne ""} {
      error "hold end $name is a port, which a delay cell cannot be put in front of"
    }
    if {$name ni $ends} {
      lappend ends $name
    }
  }
}
if {[llength $ends] > $eco_max_ends} {
  error "[llength $ends] hold ends under $eco_hold_margin ps, more than the $eco_max_ends that an eco is for"
}

# a delay cell in front of each, beside its register. Only the nets that the cells split are routed again
unset_dont_use $eco_hold_cell
set index 0
foreach name $ends {
  set load [get_pins $name]
  set net [$block findNet [get_full_name [get_nets -of_objects $load]]]
  set location [[[$block findITerm $name] getInst] getLocation]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $load -buffer_name eco_hold_$index \
    -net_name eco_hold_net_$index -location [list [expr {double([lindex $location 0]) / $dbu}] \
    [expr {double([lindex $location 1]) / $dbu}]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr index
}

set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed "$name [[$inst getMaster] getName]"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set file [open $reports/11_eco_changes.txt w]
puts $file "[llength $ends] hold ends: $ends"
puts $file "[llength $changed] cells added or resized:"
puts $file [join $changed \n]
close $file

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/11_eco.rpt -verbose

detailed_route -bottom_routing_layer $routing_bottom_layer -top_routing_layer $routing_top_layer \
  -output_drc $reports/11_eco_drc.rpt -verbose 1
set channel [open $reports/11_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
check_routed_wiring
if {$violations} {
  error "$violations router violations after the eco, see $reports/11_eco_drc.rpt"
}
check_supplies
save_stage 11_eco
