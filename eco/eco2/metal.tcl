set upper_layers {Metal4 Metal5 TopMetal1 TopMetal2}
set upper_cuts {Via3 Via4 TopVia1 TopVia2}
set max_fanout 8

proc fail {message} {
  puts "eco2: FAIL $message"
  exit 1
}

# QUERIES
# Registers go by their RTL names, which synthesis kept with a suffix.
proc index_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set text [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $text -> base]} {
      dict lappend ::registers $base $inst
    }
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    fail "register $name found [llength $found] times"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# The copies of an input port's signal through its buffer tree, port net first
proc port_copies {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set level [list [$bterm getNet]]
  set copies {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      lappend copies $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
  }
  return $copies
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# WIRE LAYERS
# The layers and cuts that a net's wire uses, as a list of names
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch -exact $layers $layer] < 0} {
          lappend layers $layer
        }
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch -exact $layers $layer] < 0} {
        lappend layers $layer
      }
    }
  }
  return $layers
}

proc upper_layers_of {net} {
  set found {}
  foreach layer [wire_layers $net] {
    if {[lsearch -exact [concat $::upper_layers $::upper_cuts] $layer] >= 0} {
      lappend found $layer
    }
  }
  return $found
}

# SPARES
# Spare cells are named spare_<group>_<kind>_<number>. A group can serve when it still
# has every master asked for; the one nearest to the logic is taken.
proc index_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind number]} {
      dict lappend ::spares $group $inst
    }
  }
  if {![info exists ::spares]} {
    fail "no spare cells"
  }
}

proc free_spares {group master} {
  set found {}
  foreach inst [dict get $::spares $group] {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact $::used_spares $inst] < 0} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_group {masters near} {
  set best ""
  dict for {group insts} $::spares {
    set counts {}
    foreach master $masters {
      dict incr counts $master
    }
    set enough 1
    dict for {master count} $counts {
      if {[llength [free_spares $group $master]] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    set gap [distance [centre $insts] $near]
    if {$best eq "" || $gap < $best_gap} {
      set best $group
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    fail "no spare group holds $masters"
  }
  return $best
}

set used_spares {}

proc take_spare {group master purpose} {
  set inst [lindex [free_spares $group $master] 0]
  if {$inst eq ""} {
    fail "group $group has no free $master"
  }
  lappend ::used_spares $inst
  dict set ::spare_purpose $inst $purpose
  $inst setDoNotTouch 0
  return $inst
}

# EDITS
# Every net that gains or loses a pin is touched: its wire is taken out and routed
# again.
set touched {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  touch $net
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  # Only the spares and their tie nets are dont_touch by design.
  foreach held [list $inst $old $net] {
    if {$held eq "NULL" || ![$held isDoNotTouch]} continue
    if {![string match spare_* [$held getName]]} {
      fail "[$held getName] is dont_touch"
    }
    $held setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

# PORT VIAS
# A touched net keeps each via above Metal3 that lands on one of its ports, so that
# the port's layer is not drawn again. The routing session reaches the via's lower
# metal instead of the port.
set kept_vias {}

proc keep_port_vias {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set ports {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend ports [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL"} continue
    lassign [$shape getViaXY] x y
    set bottom [[$via getBottomLayer] getName]
    set top [[$via getTopLayer] getName]
    if {[lsearch -exact $::upper_layers $top] < 0} continue
    foreach port $ports {
      lassign $port layer x0 y0 x1 y1
      if {$layer eq $top && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $bottom} {
            set lower [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        lappend ::kept_vias [list [$net getName] [$via getName] $bottom $x $y {*}$lower]
        puts "eco2: net [$net getName] keeps [$via getName] at its port, $x $y"
      }
    }
  }
}

# RESULTS OF THE EDIT
# Lists the spares used and the touched nets with the layers their old wires had, takes
# those wires out and writes the edited layout for the routing session.
proc finish_edit {} {
  set block [ord::get_db_block]
  foreach inst $::used_spares {
    regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ![string match spare_* [[$other getInst] getName]]} {
          lappend others [$other getInst]
        }
      }
    }
    set gap [expr {[llength $others] ? [distance [location $inst] [centre $others]] : 0}]
    puts [format "eco2: spare %s %s group %s at %.2f %.2f, %.1f um from the logic it joins, %s" \
      [$inst getName] [[$inst getMaster] getName] $group {*}[location $inst] $gap [dict get $::spare_purpose $inst]]
  }

  # A spare's own output net, left with no pins, goes.
  foreach net $::touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        fail "[$net getName] has no pins but a wire"
      }
      puts "eco2: net [$net getName] has no pins left and is removed"
      set ::touched [lsearch -all -inline -not -exact $::touched $net]
      odb::dbNet_destroy $net
    }
  }

  set channel [open $::results/eco2_nets.txt w]
  foreach net $::touched {
    if {[$net getSigType] in {POWER GROUND}} {
      fail "supply net [$net getName] touched"
    }
    set upper [upper_layers_of $net]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
    }
    if {[loads $net] > $::max_fanout} {
      fail "[$net getName] has [loads $net] loads"
    }
    puts [format "eco2: net %s, %d loads, old wire on %s%s" [$net getName] [loads $net] \
      [expr {[llength [wire_layers $net]] ? [join [wire_layers $net] " "] : "nothing"}] \
      [expr {[llength $upper] ? ", above Metal3: $upper" : ""}]]
    puts $channel [$net getName]
    keep_port_vias $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $channel
  set channel [open $::results/eco2_kept.txt w]
  foreach via $::kept_vias {
    puts $channel $via
  }
  close $channel
  puts "eco2: [llength $::used_spares] spare cells used, [llength $::touched] nets to route again"
  write_db $::results/eco2_edit.odb
  write_def $::results/eco2_edit.def
}
