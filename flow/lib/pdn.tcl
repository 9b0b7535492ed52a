# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {layer width pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
foreach pair $core_connects {
  add_pdn_connect -grid core -layers $pair
}

# CHANNEL STRAPS
# One strap of each supply in every channel between two blocks, spaced evenly from the
# channel's edges, where the regular pattern can leave a channel with one supply only
if {[info exists channel_straps]} {
  lassign $channel_straps layer width nets
  set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macro_insts]]
  set core_west [[[ord::get_db_block] getCoreArea] xMin]
  foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
    set from [microns [[$west getBBox] xMax]]
    set to [microns [[$east getBBox] xMin]]
    set step [expr {($to - $from) / ([llength $nets] + 1)}]
    set index 1
    foreach net $nets {
      set centre [expr {$from + $index * $step}]
      set offset [format %.2f [expr {$centre - $width / 2 - [microns $core_west]}]]
      add_pdn_stripe -grid core -layer $layer -width $width -offset $offset -pitch $step -number_of_straps 1 \
        -nets $net -extend_to_boundary
      puts "pdn: $net strap on $layer at [format %.2f $centre] um in the channel from [format %.2f $from] to [format %.2f $to]"
      incr index
    }
  }
}

# MACRO GRIDS
# No halo above a macro, so that the straps above it reach their lowest rail
foreach master $macro_masters {
  define_pdn_grid -macro -name $master -cells $master -halo {2 2 2 0} -voltage_domains CORE
  foreach {layer width pitch offset} $macro_straps {
    add_pdn_stripe -grid $master -layer $layer -width $width -pitch $pitch -offset $offset
  }
  foreach pair $macro_connects {
    add_pdn_connect -grid $master -layers $pair
  }
}

pdngen

# Rails and SRAM straps that end on the die edge become pin shapes as well. Only the
# supply pin layer stays, so that the level above sees one set of supply pins.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $supply_pin_layer} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      if {[llength $kept]} {
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# STRIP FEEDS
# Row cutting takes the strip's lower row under each lane as well, however far the halo
# ends above it. Laid before the grid, that row stops the grid with PDN-0179, since no
# strap of this level reaches it. So the row and its rails are laid here, and the
# grid's own stubs under the lanes, which join nothing above, give way to stubs below
# each lane's upright supply pins. These abut the pins and carry the stacks of a
# channel strap down to the rails.
proc feed_strip {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer TopMetal1]
  set strip_top [dbu $::strip_height]
  set lanes [macro_insts]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set rail_width [dbu 0.44]
  foreach lane $lanes {
    set edge [$lane getBBox]
    set start [expr {(([$edge xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {([$edge xMax] - $start) / $site_width}]
    odb::dbRow_create $block STRIP_[$lane getName] $site $start 0 R0 HORIZONTAL $sites $site_width
    foreach {name y} [list VSS 0 VDD $row_height] {
      set rail [odb::dbSWire_create [$block findNet $name] ROUTED]
      odb::dbSBox_create $rail [$tech findLayer Metal1] $start [expr {$y - $rail_width / 2}] \
        [expr {$start + $sites * $site_width}] [expr {$y + $rail_width / 2}] FOLLOWPIN
    }
  }
  set added 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes {}
    foreach swire [$net getSWires] {
      lappend boxes {*}[$swire getWires]
    }

    # Stubs and stacks under a lane go
    set kept {}
    foreach box $boxes {
      set under 0
      if {[$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend kept $box
        continue
      }
      foreach lane $lanes {
        set edge [$lane getBBox]
        if {[$box xMin] >= [$edge xMin] && [$box xMax] <= [$edge xMax] && [$box yMax] <= $strip_top} {
          set under 1
        }
      }
      if {$under} {
        odb::dbSBox_destroy $box
      } else {
        lappend kept $box
      }
    }

    # A channel strap and its stacks within the strip
    set strap ""
    foreach box $kept {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] < $strip_top && [$box yMax] > $strip_top} {
        set strap $box
        break
      }
    }
    if {$strap eq ""} {
      error "pdn: no $name strap of this level reaches the strip"
    }
    set stack {}
    foreach box $kept {
      if {$box eq $strap || [$box getWireShapeType] eq "FOLLOWPIN" || [$box yCenter] > $strip_top - [dbu 2.0]} continue
      if {[$box xCenter] < [$strap xMin] || [$box xCenter] > [$strap xMax]} continue
      lappend stack $box
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach lane $lanes {
      lassign [$lane getLocation] lane_x lane_y
      foreach mterm [[$lane getMaster] getMTerms] {
        if {[$mterm getName] ne $name} continue
        foreach mpin [$mterm getMPins] {
          foreach pin [$mpin getGeometry] {
            if {[$pin getTechLayer] ne $layer || [$pin yMin] > 0 || [$pin yMax] < [dbu 100.0]} continue
            set x0 [expr {$lane_x + [$pin xMin]}]
            set x1 [expr {$lane_x + [$pin xMax]}]
            odb::dbSBox_create $swire $layer $x0 [$strap yMin] $x1 $lane_y STRIPE
            set shift [expr {($x0 + $x1) / 2 - [$strap xCenter]}]
            foreach box $stack {
              if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                  set via [$box getTechVia]
                }
                lassign [$box getViaXY] via_x via_y
                odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y STRIPE
              } else {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
                  [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
              }
            }
            incr added
          }
        }
      }
    }
  }
  puts "pdn: $added stubs below the lanes' supply pins"
}

if {[info exists strip_rows]} {
  feed_strip
}
