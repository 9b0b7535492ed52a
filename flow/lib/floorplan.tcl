proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {units} {
  expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Instances of the listed macro masters, in name order
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Port names that match any of the patterns, bus bits expanded
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc pins_on_edge {patterns region} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
}
