source $::env(FLOW_LIB)/setup.tcl
source [file join [file dirname [info script]] metal.tcl]

# The router moves the wires of neighbouring nets when it routes a few, so the touched
# nets are routed in a scratch layout in which every other net is held as special
# wiring. Only their new wires are taken back into the edited layout.
read_physical
read_def $results/eco2_edit.def
set block [ord::get_db_block]

set channel [open $results/eco2_nets.txt]
set routed [split [string trim [read $channel]] "\n"]
close $channel

# HELD NETS
set held 0
set boxes 0
set held_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_wires $special
  incr held
}
puts "eco2: $held nets held as special wiring, $boxes shapes"

# KEPT PORT VIAS
# A port whose via is kept becomes a pin on the via's lower metal.
set channel [open $results/eco2_kept.txt]
set kept [split [string trim [read $channel]] "\n"]
close $channel
foreach via $kept {
  lassign $via name via_name layer x y x0 y0 x1 y1
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
  }
}

# LAYERS
# Metal2 and Metal3 carry the new wires. A layer above them is open only where a port
# of a touched net lies on it, with no capacity for wires.
set top_layer Metal3
foreach name $routed {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch -exact $upper_layers $layer] > [lsearch -exact $upper_layers $top_layer]} {
          set top_layer $layer
        }
      }
    }
  }
}
set_routing_layers -signal Metal2-$top_layer
foreach layer $upper_layers {
  if {[lsearch -exact $upper_layers $layer] <= [lsearch -exact $upper_layers $top_layer]} {
    set_global_routing_layer_adjustment $layer 1.0
  }
}
puts "eco2: routing on Metal2 to $top_layer"

global_route -allow_congestion -verbose
detailed_route -output_drc $results/eco2_route.drc.rpt -droute_end_iter $route_iterations -verbose 1

# Some held patches are odd in both directions, which special wiring can't be written
# with, so the held wiring goes before the new wires are written out.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $results/eco2_route.def
