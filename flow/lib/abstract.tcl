# OBSTRUCTIONS
# The abstract blocks each used layer over the whole block and 0.63 um beyond its
# edges, pins included, so that the level above can reach no pin without a short. The
# obstructions are cut back to the outline, and on each pin layer a notch, one spacing
# wider than the pin, is left open down to the pin's inner end.
proc open_pin_access {lef} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set tech [ord::get_db_tech]

  set notches {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [microns [$layer getSpacing]]
        dict lappend notches [$layer getName] [list \
          [expr {[microns [$box xMin]] - $spacing}] [microns [$box yMin]] \
          [expr {[microns [$box xMax]] + $spacing}] [microns [$box yMax]]]
      }
    }
  }

  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  set end [expr {$start + [lsearch -exact [lrange $lines $start end] "  END"]}]
  set obstructions {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} {
      dict set obstructions $layer {}
    }
  }

  set written {"  OBS"}
  dict for {layer unused} $obstructions {
    lappend written "    LAYER $layer ;"
    if {![dict exists $notches $layer]} {
      lappend written [format "     RECT  0 0 %.3f %.3f ;" $width $height]
      continue
    }
    set south 0.0
    set north $height
    foreach notch [dict get $notches $layer] {
      lassign $notch x0 y0 x1 y1
      if {$y0 <= 0.0} {
        set south [expr {max($south, $y1)}]
      } else {
        set north [expr {min($north, $y0)}]
      }
    }
    lappend written [format "     RECT  0 %.3f %.3f %.3f ;" $south $width $north]
    foreach {edge y0 y1} [list south 0.0 $south north $north $height] {
      if {$y1 <= $y0} continue
      set cuts {}
      foreach notch [dict get $notches $layer] {
        lassign $notch x0 ny0 x1 ny1
        if {($edge eq "south") == ($ny0 <= 0.0)} {
          lappend cuts [list [expr {max(0.0, $x0)}] [expr {min($width, $x1)}]]
        }
      }
      set x 0.0
      foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut x0 x1
        if {$x0 > $x} {
          lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $y0 $x0 $y1]
        }
        set x [expr {max($x, $x1)}]
      }
      if {$x < $width} {
        lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $y0 $width $y1]
      }
    }
  }
  lappend written "  END"

  set channel [open $lef w]
  puts -nonewline $channel [join [concat [lrange $lines 0 [expr {$start - 1}]] $written [lrange $lines [expr {$end + 1}] end]] "\n"]
  close $channel
  puts "abstract: [llength [join [dict values $notches]]] pins opened in the obstructions of $lef"
}
