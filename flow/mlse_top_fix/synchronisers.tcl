source flow/common/flow.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/common/speed.tcl
source flow/common/spare.tcl
source flow/mlse_top/config.tcl
source flow/mlse_top/query.tcl
source flow/mlse_top_fix/config.tcl
source $::env(PNR_HOOKS)
source $::env(TOP_PNR_HOOKS)
source $::env(ECO_PNR_HOOKS)
read_corner_libraries
read_db $::env(RESULTS_DIR)/11_eco.odb
set_parasitics_model

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# the input pins of a net that lead on along a chain: SI pins, and the inputs of buffers and inverters from which an
# SI pin is reached. The shift links' hold buffers and inverter pairs are such cells
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [chain_loads $output]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# whether the value that a chain load takes reaches nothing but the chain
proc chain_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set output [[[$iterm getInst] findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ($load ni [chain_loads $output] || ![chain_only $load])} {
      return 0
    }
  }
  return 1
}

proc plain_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no library holds $name"
  }
  return $master
}

# the first stages of the synchronisers
set stages {}
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $synchroniser_first_stages]} {
    lappend stages $inst
  }
}
if {[llength $stages] != $synchroniser_count} {
  error "[llength $stages] synchroniser first stages, not $synchroniser_count"
}
set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]

# each first stage leaves its chain, whose link into it now goes on to the stage's own successor, and becomes the
# plain flip-flop of the rtl at the same place. Every net that it touched loses a pin and is routed again in full
set plain [plain_master $synchroniser_master]
set touched {}
set changes {}
foreach inst $stages {
  set name [$inst getName]
  set scan [[$inst getMaster] getName]
  if {![string match SDFH* $scan]} {
    error "$name is $scan, no scan flip-flop"
  }
  set chain_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set links [chain_loads $output]
  if {[llength $links] != 1} {
    error "$name leads to [llength $links] chain links"
  }
  set link [lindex $links 0]
  if {![chain_only $link]} {
    error "the chain link out of $name shares its cells with other loads"
  }
  $link disconnect
  $link connect $chain_in
  set reached $link
  while {[[$reached getMTerm] getName] ne "SI"} {
    set reached [lindex [chain_loads [[[$reached getInst] findITerm Y] getNet]] 0]
  }
  set successor [[$reached getInst] getName]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lappend touched {*}[dict values $nets] $chain_in [[$inst findITerm SE] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend changes [list $name $scan [[$inst getMaster] getName] $successor]
}
global_connect
check_placement -verbose

# spares stay out of repair and sizing, as in the spare top
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the touched nets are routed again in full beside the fixed wiring of the other clock nets and the input ports' nets
set touched [lsort -unique $touched]
set held [lmap net [held_nets] {expr {$net in $touched ? [continue] : $net}}]
route_beside_held $touched $held 11_sync 1
check_supplies

# the chains file from the stitched netlist: each chain followed from its scan input through the SI pins
proc chain_successor {net} {
  set loads [chain_loads $net]
  if {[llength $loads] > 1} {
    error "the chain forks at [$net getName]"
  }
  if {![llength $loads]} {
    return ""
  }
  set load [lindex $loads 0]
  while {[[$load getMTerm] getName] ne "SI"} {
    set load [lindex [chain_loads [[[$load getInst] findITerm Y] getNet]] 0]
  }
  return [$load getInst]
}

set channel [open $::env(RESULTS_DIR)/scan_chains.tsv]
set header [gets $channel]
set chains {}
while {[gets $channel line] >= 0} {
  lappend chains [lindex [split $line \t] 0]
}
close $channel
set channel [open $::env(RESULTS_DIR)/scan_chains_final.tsv w]
puts $channel $header
foreach port $chains {
  set length 0
  set first ""
  set inst [chain_successor [[$block findBTerm $port] getNet]]
  while {$inst ne ""} {
    if {$first eq ""} {
      set first $inst
    }
    set last $inst
    incr length
    if {$length > $scan_chain_limit} {
      error "chain $port holds more than $scan_chain_limit flip-flops"
    }
    set inst [chain_successor [[$inst findITerm QN] getNet]]
  }
  if {!$length} {
    error "chain $port reaches no flip-flop"
  }
  puts $channel [join [list $port $length [$first getName] [$last getName]] \t]
}
close $channel

set file [open $reports/11_sync_changes.txt w]
puts $file "synchroniser first stages made plain [llength $changes]"
foreach change $changes {
  lassign $change name scan master successor
  puts $file "  $name $scan to $master, its chain link now goes to $successor"
}
puts $file "nets routed again in full [llength $touched]"
foreach net $touched {
  puts $file "  [$net getName]"
}
close $file

extract_spef $::env(RESULTS_DIR)/11_sync.spef
read_corner_spef $::env(RESULTS_DIR)/11_sync.spef
read_clocked_constraints
report_stage 11_sync
save_stage 11_sync
