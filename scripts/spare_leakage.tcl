source flow/common/flow.tcl

# leakage of a level's spare cells and ties, whose inputs are held low, at the corner of the libraries given
read_libraries
read_db $::env(LEAKAGE_DB)
read_constraints $::env(SDC_FILE)

set totals [dict create spares 0.0 ties 0.0]
set counts [dict create spares 0 ties 0]
foreach cell [get_cells spare_*] {
  set kind [expr {[string match TIE* [get_property $cell ref_name]] ? "ties" : "spares"}]
  with_output_to_variable report {report_power -instances $cell -digits 9}
  set value ""
  foreach line [split $report \n] {
    if {[regexp {^\s*[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+[-0-9.e+]+\s+(\S+)$} $line -> leakage name]
        && $name eq [get_full_name $cell]} {
      set value $leakage
    }
  }
  if {$value eq ""} {
    error "no leakage read for [get_full_name $cell]:\n$report"
  }
  dict set totals $kind [expr {[dict get $totals $kind] + $value}]
  dict incr counts $kind
}
puts [format "leakage of %d spare cells %.2f nW, of %d ties %.3f nW" [dict get $counts spares] \
  [expr {1e9 * [dict get $totals spares]}] [dict get $counts ties] [expr {1e9 * [dict get $totals ties]}]]
