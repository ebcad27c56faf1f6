# options and checks that only laypnr has, called by the layout stages under tool-neutral names

# the tree builder spends skew on slack unless -max_skew bounds it
proc tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# without -hold_missed_only hold repair also pads ends that meet the margin narrowly, which cost about 1,000
# delay cells on the scan paths
proc hold_repair_options {} {
  list -hold_missed_only
}

proc check_routed_wiring {} {
  set faults [check_wiring]
  if {$faults} {
    error "$faults opens or dead ends in the routed wiring"
  }
}

