# MACRO TIES
# The SRAMs' unused inputs (the BIST port, the bit masks and the idle inputs of each
# port) hang on the netlist's tie cells. Left to them, the repairs of placement buffer
# these nets and then give each macro pin a tie cell of its own. Here, before global
# placement, the tied pins of each macro are taken in their order along its edge, at
# most the fanout limit of them to a tie cell that starts just outside the pin edge
# below their middle. The new ties and their nets are kept from the repairs, which
# would split them again.
set tie_low_master sg13g2_tielo

# The origin height of the highest row under the box's south edge at x
proc row_below {box x} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$box yMin] || $x < [$row_box xMin] || $x >= [$row_box xMax]} continue
    if {$best eq "" || [$row_box yMin] > $best} {
      set best [$row_box yMin]
    }
  }
  if {$best eq ""} {
    error "ties: no row under the macro at [microns $x] um"
  }
  return $best
}

proc share_macro_ties {fanout} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ties 0
  set pins 0
  foreach inst [macro_insts] {
    set macro_box [$inst getBBox]
    set tied [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      if {[$master getName] ni [list $::tie_low_master $::tie_high_master]} continue
      set box [$iterm getBBox]
      if {[$box yMin] > [$macro_box yMin] + [dbu 1.0]} {
        error "ties: [$inst getName]/[[$iterm getMTerm] getName] is not on the south edge"
      }
      dict lappend tied [list [$master getName] [[$driver getMTerm] getName]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
    dict for {key entries} $tied {
      lassign $key master port
      set entries [lsort -integer -index 0 $entries]
      for {set first 0} {$first < [llength $entries]} {incr first $fanout} {
        set chunk [lrange $entries $first [expr {$first + $fanout - 1}]]
        set xs [lmap entry $chunk { lindex $entry 0 }]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set x [expr {max([$core xMin], min([$core xMax] - [dbu 2.0], $x))}]
        set y [row_below $macro_box $x]
        set tie [add_cell $master "macro_tie_$ties" $x $y]
        set net [new_net "macro_tie_net_$ties"]
        [$tie findITerm $port] connect $net
        foreach entry $chunk {
          set iterm [lindex $entry 1]
          $iterm disconnect
          $iterm connect $net
          incr pins
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr ties
      }
    }
  }
  # A tie cell of the netlist left without loads goes
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::tie_low_master $::tie_high_master]} continue
    if {[string match macro_tie_* [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  puts "ties: $pins macro pins on $ties tie cells of at most $fanout loads"
}
