proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getName] $inst
    }
  }
  return [dict create {*}[lsort -stride 2 -dictionary $tiles]]
}

proc matches_module {name modules} {
  foreach module $modules {
    if {[string match $module.* $name]} {
      return 1
    }
  }
  return 0
}

# registers on the nets of a tile's pins, through buffers and inverters
proc registers_at {tile pattern} {
  set registers {}
  foreach iterm [$tile getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[registers_on [$iterm getNet] $tile 3]
    }
  }
  if {[llength $registers] == 0} {
    error "no registers on the $pattern pins of [$tile getName]"
  }
  return [lsort -unique $registers]
}

proc registers_on {net from depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $from} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          lappend found {*}[registers_on [$other getNet] $inst [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# inclusive region that holds its cells and lets others in
proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  foreach inst $insts {
    $region addInst $inst
  }
  puts "region $name: [llength $insts] cells"
}
