set spare_flop_master sg13g2_sdfrbp_1
set spare_tie_master sg13g2_tielo
# The kit's Liberty fanout limit of 8 holds for tie nets too
set spare_tie_fanout 8

# FREE AREA
# Row spans outside the soft keep-outs, as {y_min y_max x_min x_max}. The rows were
# already cut around the macros and their halos.
proc free_spans {} {
  set block [ord::get_db_block]
  set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {[$keepout xMin] > $x0} {
          lappend cut [list $x0 [expr {min($x1, [$keepout xMin])}]]
        }
        if {[$keepout xMax] < $x1} {
          lappend cut [list [expr {max($x0, [$keepout xMax])}] $x1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 > $x0} {
        lappend spans [list [$box yMin] [$box yMax] $x0 $x1]
      }
    }
  }
  return $spans
}

# The free point nearest to x y, as a row's origin height and an x inside the row, or ""
# if none. With a box, only rows whose origin lies in it count.
proc nearest_free {spans x y {box {}}} {
  set best ""
  set best_distance inf
  foreach span $spans {
    lassign $span y0 y1 x0 x1
    if {[llength $box]} {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$y0 < $box_y0 || $y0 >= $box_y1} continue
      set x0 [expr {max($x0, $box_x0)}]
      set x1 [expr {min($x1, $box_x1)}]
      if {$x1 <= $x0} continue
    }
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y0]
    }
  }
  return $best
}

# CLOCK ROOTS
# The net that each domain's clock mux drives, ahead of every buffer and clock gate
proc clock_root_nets {} {
  set roots {}
  foreach {domain pattern} $::clock_roots {
    set muxes [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {
      expr {[string match $pattern [$inst getName]] ? $inst : ""}
    }] ?*]
    if {[llength $muxes] != 1} {
      error "spares: $pattern matches [llength $muxes] instances"
    }
    set net [[[lindex $muxes 0] findITerm X] getNet]
    if {$net eq "NULL"} {
      error "spares: [[lindex $muxes 0] getName] drives no net"
    }
    dict set roots $domain $net
  }
  return $roots
}

proc nearest_flop {flops x y} {
  set best NULL
  set best_distance inf
  foreach entry $flops {
    lassign $entry inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

proc tied_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# GROUP
# The cells are stacked in a few rows about the anchor, so that the legalizer moves
# them little. Each cell's inputs go to the group's tie cells, at most the fanout limit
# on each, and a flop's clock goes to the root net of the nearest functional flop's
# domain.
proc add_spare_group {group x y masters flops roots} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]

  set pins 0
  foreach master $masters {
    incr pins [llength [tied_pins [$db findMaster $master]]]
  }
  set ties [expr {($pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  set masters [concat $masters [lrepeat $ties $::spare_tie_master]]

  set total 0
  set widest 0
  foreach master $masters {
    set width [[$db findMaster $master] getWidth]
    incr total $width
    set widest [expr {max($widest, $width)}]
  }
  set lines [expr {max(1, round(sqrt(double($total) / $row_height)))}]
  set limit [expr {max($widest, ($total + $lines - 1) / $lines)}]
  set layout {}
  set line {}
  set used 0
  foreach master $masters {
    set width [[$db findMaster $master] getWidth]
    if {[llength $line] && $used + $width > $limit} {
      lappend layout [list $used $line]
      set line {}
      set used 0
    }
    lappend line $master
    incr used $width
  }
  lappend layout [list $used $line]

  set insts {}
  set count [dict create]
  set first_y [expr {$y - ([llength $layout] / 2) * $row_height}]
  for {set index 0} {$index < [llength $layout]} {incr index} {
    lassign [lindex $layout $index] width line
    set line_y [expr {max([$core yMin], min([$core yMax] - $row_height, $first_y + $index * $row_height))}]
    set line_x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set line_x [expr {[$core xMin] + (($line_x - [$core xMin]) / $site_width) * $site_width}]
    foreach master $line {
      regsub {^sg13g2_} $master {} kind
      regsub {_[0-9]+$} $kind {} kind
      if {$master eq $::spare_flop_master} {
        set kind flop
      }
      set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$number + 1}]
      set inst [add_cell $master "spare_${group}_${kind}_$number" $line_x $line_y]
      lappend insts $inst
      incr line_x [[$inst getMaster] getWidth]
    }
  }

  set lows {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $::spare_tie_master} {
      set number [llength $lows]
      set net [new_net "spare_${group}_low_$number"]
      [$inst findITerm L_LO] connect $net
      lappend lows $net
    }
  }
  set tied 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getName] eq $::spare_tie_master} continue
    foreach pin [tied_pins $master] {
      [$inst findITerm $pin] connect [lindex $lows [expr {$tied / $::spare_tie_fanout}]]
      incr tied
    }
    if {[$master getName] eq $::spare_flop_master} {
      lassign [$inst getLocation] fx fy
      set nearest [nearest_flop $flops $fx $fy]
      set domain [clock_source [[$nearest findITerm CLK] getNet]]
      if {![dict exists $roots $domain]} {
        error "spares: [$nearest getName] is clocked by $domain, which has no clock mux"
      }
      [$inst findITerm CLK] connect [dict get $roots $domain]
      dict incr ::spare_domains $domain
    }
  }

  # Each output drives a net of its own and nothing else. Timing scripts look up the
  # net of every driver that lacks parasitics, and a pin without a net stops them.
  set nets $lows
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $::spare_tie_master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [new_net "[$inst getName]_[[$iterm getMTerm] getName]"]
      $iterm connect $net
      lappend nets $net
    }
  }

  # The flops stay free, since the tree builder must reconnect their clock pins
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne $::spare_flop_master} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return $insts
}

# PLACEMENT
# A group stands at the centre of each tile of at most the pitch (across, and up where
# spare_pitch_y is given), or at the free point of the tile nearest to it where the
# centre lies under a macro, a halo or a keep-out.
# Tiles with no free row get none. Each unit then gets a group for each share of its
# registers, at the median of the share's registers.
proc place_spares {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans [free_spans]
  set ::spare_domains [dict create]

  set flops {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
    if {![regexp {^([^./]+)[./]} [$inst getName] -> unit]} continue
    foreach pattern $::spare_units {
      if {[string match $pattern $unit]} {
        dict lappend registers $unit [list $inst $x $y]
      }
    }
  }
  set roots [clock_root_nets]

  set gates {}
  foreach {master count} $::spare_gates {
    lappend gates {*}[lrepeat $count $master]
  }
  set grid_masters [concat [lrepeat $::spare_grid_flops $::spare_flop_master] $gates]
  set unit_masters [concat [lrepeat $::spare_unit_flops $::spare_flop_master] $gates]

  set pitch [dbu $::spare_pitch]
  set pitch_y [expr {[info exists ::spare_pitch_y] ? [dbu $::spare_pitch_y] : $pitch}]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $rows}]
  set groups 0
  set cells {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {round([$core xMin] + $column * $tile_width)}]
      set y0 [expr {round([$core yMin] + $row * $tile_height)}]
      set x1 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
      set y1 [expr {round([$core yMin] + ($row + 1) * $tile_height)}]
      set point [nearest_free $spans [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [list $x0 $y0 $x1 $y1]]
      if {$point eq ""} continue
      set group [format g%04d $groups]
      lappend cells {*}[add_spare_group $group {*}$point $grid_masters $flops $roots]
      incr groups
    }
  }
  puts "spares: $groups groups on a grid of $columns x $rows tiles of [format %.1f [microns $tile_width]] x [format %.1f [microns $tile_height]] um"

  set unit_groups 0
  foreach pattern $::spare_units {
    set found 0
    foreach unit [lsort [dict keys $registers]] {
      if {![string match $pattern $unit]} continue
      incr found
      set shares [split_sinks [dict get $registers $unit] $::spare_unit_registers]
      foreach share $shares {
        set xs [lsort -integer [lmap entry $share { lindex $entry 1 }]]
        set ys [lsort -integer [lmap entry $share { lindex $entry 2 }]]
        set middle [expr {[llength $share] / 2}]
        set point [nearest_free $spans [lindex $xs $middle] [lindex $ys $middle]]
        set group [format u%04d $unit_groups]
        lappend cells {*}[add_spare_group $group {*}$point $unit_masters $flops $roots]
        incr unit_groups
      }
      puts "spares: $unit has [llength [dict get $registers $unit]] registers and [llength $shares] groups"
    }
    if {$found == 0} {
      error "spares: no registers of $pattern"
    }
  }
  puts "spares: $unit_groups groups by unit"

  set by_master [dict create]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach master [lsort [dict keys $by_master]] {
    puts "spares: [dict get $by_master $master] $master"
  }
  dict for {domain count} $::spare_domains {
    puts "spares: $count flops on the root of $domain"
  }
  puts [format "spares: %d cells, %.0f um2" [llength $cells] $area]
}

# Groups whose cells all lie in the box, in microns, go with their tie nets
proc drop_spare_groups {box} {
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([gu][0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  set dropped 0
  dict for {group insts} $groups {
    set inside 1
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        set inside 0
      }
    }
    if {!$inside} continue
    set nets [dict create]
    foreach inst $insts {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
          $net setDoNotTouch 0
          dict set nets $net 1
        }
      }
    }
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    foreach net [dict keys $nets] {
      odb::dbNet_destroy $net
    }
    incr dropped
  }
  puts "spares: $dropped groups dropped"
  return $dropped
}
