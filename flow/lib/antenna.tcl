# BLOCK PINS
# The views of a hardened block carry no antenna values, so a diode goes beside each of
# its inputs and beside each gate that it drives, before global routing.
proc protect_block_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set count 0
  foreach inst [macro_insts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set places [list [iterm_centre $iterm]]
      } else {
        set places {}
        foreach sink [$net getITerms] {
          if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
          lappend places [iterm_centre $sink]
        }
      }
      foreach place $places {
        set diode [odb::dbInst_create $block $master "block_antenna_$count"]
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  puts "antenna: $count diodes beside the blocks' pins"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
