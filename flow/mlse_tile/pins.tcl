source flow/common/flow.tcl
source flow/mlse_tile/config.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc bit_order {ports} {
  set indexed {}
  foreach port $ports {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]$} $name -> index
    lappend indexed [list $index $name]
  }
  lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }
}

proc layer_width {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# transmit bus: bit i enters and leaves at the same height, so each bit crosses on one track. all of these pins
# are on one layer because the north-row tiles are mirrored, and no tile height puts M4 and M6 pins on the
# top's tracks in both orientations
set txb_in [bit_order [get_ports txb_in*]]
set txb_out [bit_order [get_ports txb_out*]]
set bits [llength $txb_in]
set pitch [expr {$core_height / $bits}]
set size [list 0.192 [layer_width $txb_layer]]
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [expr {$core_bottom + ($bit + 0.5) * $pitch}]
  place_pin -pin_name [lindex $txb_in $bit] -layer $txb_layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  place_pin -pin_name [lindex $txb_out $bit] -layer $txb_layer -location [list $die_width $y] -pin_size $size -force_to_die_boundary
}

# scan chain i enters and leaves over the strip of the core that it covers
set north_size [list [layer_width $north_layer] 0.192]
set scan_in [bit_order [get_ports scan_in*]]
set scan_out [bit_order [get_ports scan_out*]]
set chains [llength $scan_in]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $core_width / $chains}]
  place_pin -pin_name [lindex $scan_in $chain] -layer $north_layer -location [list [expr {$x - $scan_pin_gap / 2}] $die_height] -pin_size $north_size -force_to_die_boundary
  place_pin -pin_name [lindex $scan_out $chain] -layer $north_layer -location [list [expr {$x + $scan_pin_gap / 2}] $die_height] -pin_size $north_size -force_to_die_boundary
}

# clock in the middle of the north edge
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach name $clock_ports {
  place_pin -pin_name $name -layer $north_layer -location [list [expr {$core_left + $core_width / 2 + $scan_pin_gap}] $die_height] -pin_size $north_size -force_to_die_boundary
}

# every other port faces the spine, spread over the free tracks in interface order
set placed [concat $txb_in $txb_out $scan_in $scan_out $clock_ports]
set spine {}
foreach prefix {dsp_ cfg_ {} res_} {
  set group {}
  foreach port [get_ports ${prefix}*] {
    set name [get_full_name $port]
    if {$name ni $placed && $name ni $spine} {
      lappend group $name
    }
  }
  if {$prefix eq ""} {
    set group [lsearch -all -inline -not -glob $group res_*]
  }
  lappend spine {*}[lsort -dictionary $group]
}

set north [[ord::get_db_tech] findLayer $north_layer]
set track_pitch [$north getPitchX]
set taken {}
foreach name [concat $scan_in $scan_out $clock_ports] {
  set box [[$block findBTerm $name] getBBox]
  lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
}
set free {}
foreach x [[$block findTrackGrid $north] getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set clear 1
  foreach other $taken {
    if {abs($x - $other) < 2 * $track_pitch} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
  }
}
if {[llength $free] < 2 * [llength $spine]} {
  error "the north edge has [llength $free] free tracks for [llength $spine] pins"
}
set count [llength $spine]
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
  place_pin -pin_name [lindex $spine $index] -layer $north_layer -location [list [expr {double($x) / $dbu}] $die_height] \
    -pin_size $north_size -force_to_die_boundary
}

save_stage 3_pins
