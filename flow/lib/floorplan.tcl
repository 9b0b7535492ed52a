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

# The floorplan snaps rows to whole rows from the die's edge, so a smaller inset is made
# by laying the rows again higher up. Rows that would then reach within the inset of the
# north edge are dropped.
proc lift_rows {inset} {
  set block [ord::get_db_block]
  set north [expr {[[$block getDieArea] yMax] - [dbu $inset]}]
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set y [expr {$y + [dbu $inset]}]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$y + [$site getHeight] <= $north} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
  }
  puts "floorplan: [llength [$block getRows]] rows from [format %.2f $inset] um"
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

# Each pin of the list where an earlier release placed it, unless the floorplan has
# placed it already. Every port must be in the list.
proc place_release_pins {pins} {
  set block [ord::get_db_block]
  set listed {}
  foreach entry $pins {
    lassign $entry name layer x y width height
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of the earlier release is no port"
    }
    if {[llength [$bterm getBPins]] > 0} continue
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $listed && [llength [$bterm getBPins]] == 0} {
      error "pins: port $name has no place in the earlier release"
    }
  }
  puts "floorplan: [llength $listed] pins where the earlier release placed them"
}

proc pins_on_edge {patterns region} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# Edge spans under the upright supply straps, where the via stacks down to the edge rails
# stand on the pin layers. Pins placed there short to them. The grid puts the other
# supply's strap half a pitch along.
proc strap_exclusions {edges} {
  set tech [ord::get_db_tech]
  set excluded {}
  foreach {layer width pitch offset} $::core_straps {
    if {[[$tech findLayer $layer] getDirection] ne "VERTICAL"} continue
    for {set x $offset} {$x < $::die_width} {set x [expr {$x + $pitch / 2}]} {
      set from [format %.2f [expr {max(0.0, $x - $width / 2 - 2.0)}]]
      set to [format %.2f [expr {min($::die_width, $x + $width / 2 + 2.0)}]]
      foreach edge $edges {
        lappend excluded -exclude $edge:$from-$to
      }
    }
  }
  return $excluded
}

proc track_step {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  microns $step
}

# Each buffer on a port of the south edge goes into the strip right above its pin,
# since the legalizer would otherwise take the nearest free rows in a channel and the
# wires would crowd along the strip.
proc place_strip_buffers {} {
  set block [ord::get_db_block]
  set die_bottom [[$block getDieArea] yMin]
  set moved 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin yMin] > $die_bottom || [$bterm getSigType] ne "SIGNAL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      $inst setLocation [$pin xMin] $die_bottom
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "place: $moved port buffers moved into the strip"
}

# Registers that take a block's pins stand right beside them: each pair names the
# pins and the instances. An instance goes above the pin of its own bit index, one row
# up from the block's edge, and is fixed once legal.
proc place_beside_pins {pairs} {
  set block [ord::get_db_block]
  set placed {}
  foreach {pin_pattern inst_pattern} $pairs {
    lassign [split $pin_pattern /] owner_pattern term_pattern
    set pins {}
    foreach inst [$block getInsts] {
      if {![string match $owner_pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $term_pattern $name] || ![regexp {\[([0-9]+)\]$} $name -> bit]} continue
        set box [$iterm getBBox]
        dict set pins $bit [list [$box xCenter] [expr {[$box yMax] + [dbu 4.0]}]]
      }
    }
    if {[dict size $pins] == 0} {
      error "place: no pin matches $pin_pattern"
    }
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $inst_pattern [$inst getName]]} continue
      if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit] || ![dict exists $pins $bit]} {
        error "place: no pin of the bit of [$inst getName]"
      }
      $inst setLocation {*}[dict get $pins $bit]
      $inst setPlacementStatus PLACED
      lappend placed $inst
      incr count
    }
    if {$count == 0} {
      error "place: no instance matches $inst_pattern"
    }
  }
  return $placed
}

# buffer_ports leaves out an input whose net already drives a buffer, as the repair in
# timing-driven global placement can leave it, and the setup repair after placement
# may then take such a buffer out and join its loads to the port. Where the net of a
# switching input (no clock, no constant) drives logic, the port gets a buffer of its
# own at its pin, in front of every load. Returns the new buffers.
proc buffer_rebuffered_inputs {cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inserted {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] ne "X"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    lappend inserted [insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name input_$label -net_name input_$label]
    puts "place: port buffer for $name, whose net drove $logic pins of logic"
  }
  puts "place: [llength $inserted] inputs buffered again"
  return $inserted
}
