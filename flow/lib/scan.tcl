# SWAP
# Plain flops take their mux-D twin of the same drive. The place and route tool has no
# scan commands, so this is done on the database, and before the power grid.
array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_buffer_master sg13g2_buf_4
set scan_fanout 8

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  return $new
}

proc scan_swap {} {
  set db [ord::get_db]
  set enable [port_net $::scan_enable_port]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists ::scan_twin($master)]} continue
    set new [replace_master $inst [$db findMaster $::scan_twin($master)]]
    [$new findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# DOMAINS
# A flop's domain is the functional clock port behind its clock pin, traced through
# buffers, clock gates and the functional arm of the test clock muxes.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set next [$inst findITerm A0]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set next [$inst findITerm A]
    } else {
      return ""
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The clock gate behind a flop's clock pin, or "" for a free branch
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in [array get ::scan_twin]}
}

proc is_sync_first_stage {inst} {
  set name [$inst getName]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ORDER
# Serpentine over horizontal bands, so that each chain stays local.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 3 }
}

# Nearest neighbour, from the serpentine's first flop or from the flop nearest to where
# the previous domain ended. Where the flops lie in separate regions (a band, a strip
# and channels between blocks), a serpentine over the whole die crosses it at each row.
proc nearest_order {insts band from} {
  set count [llength $insts]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$from eq ""} {
    set current [lsearch -exact $insts [lindex [serpentine $insts $band] 0]]
  } else {
    lassign $from fx fy
    set current 0
    set best_distance inf
    for {set i 0} {$i < $count} {incr i} {
      set distance [expr {abs([lindex $xs $i] - $fx) + abs([lindex $ys $i] - $fy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set current $i
      }
    }
  }
  set used [lrepeat $count 0]
  set order {}
  for {set k 0} {$k < $count} {incr k} {
    lappend order [lindex $insts $current]
    lset used $current 1
    set cx [lindex $xs $current]
    set cy [lindex $ys $current]
    set next -1
    set best_distance inf
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $used $i]} continue
      set distance [expr {abs([lindex $xs $i] - $cx) + abs([lindex $ys $i] - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set next $i
      }
    }
    set current $next
  }
  return $order
}

proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# Takes the port's present driver (the RTL's tie) off and removes what then drives nothing
proc free_output_port {name} {
  set net [port_net $name]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    $driver disconnect
    remove_unloaded [$driver getInst]
  }
  return $net
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [$driver getInst]
    }
  }
}

# STITCH
proc scan_stitch {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set band [dbu $::scan_band]

  # Domains in the configured order, each in serpentine or nearest-neighbour order
  set method [expr {[info exists ::scan_order] ? $::scan_order : "serpentine"}]
  set gated [expr {[info exists ::scan_gate_lockups] && $::scan_gate_lockups}]
  set ordered {}
  set from ""
  foreach domain $::scan_domain_order {
    set members {}
    foreach inst $flops {
      if {[clock_source [[$inst findITerm CLK] getNet]] eq $domain} {
        lappend members $inst
      }
    }
    puts "scan: domain $domain has [llength $members] flops"

    # Flops behind one clock gate follow each other, and the gates come in the order of
    # their nearest flops, so that a lockup latch stands at each change of gate.
    set branches [dict create]
    foreach inst $members {
      set gate [expr {$gated ? [clock_gate_of [[$inst findITerm CLK] getNet]] : ""}]
      dict lappend branches $gate $inst
    }
    if {$gated} {
      puts "scan: domain $domain has [dict size $branches] clock branches"
    }
    while {[dict size $branches]} {
      if {$from eq ""} {
        set gate [lindex [dict keys $branches] 0]
      } else {
        lassign $from fx fy
        set best_distance inf
        dict for {key insts} $branches {
          foreach inst $insts {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set gate $key
            }
          }
        }
      }
      set branch [dict get $branches $gate]
      dict unset branches $gate
      if {$method eq "nearest"} {
        set branch [nearest_order $branch $band $from]
      } elseif {$method eq "serpentine"} {
        set branch [serpentine $branch $band]
      } else {
        error "scan: unknown order $method"
      }
      foreach inst $branch {
        lappend ordered [list "$domain $gate" $inst]
      }
      set from [[lindex $branch end] getLocation]
    }
  }
  set length 0
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    lassign [[lindex $ordered [expr {$i - 1}] 1] getLocation] x0 y0
    lassign [[lindex $ordered $i 1] getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts "scan: $method order, [format %.0f [microns $length]] um from flop to flop"
  if {[llength $ordered] != [llength $flops]} {
    error "scan: [expr {[llength $flops] - [llength $ordered]}] flops have no known domain"
  }

  set per_chain [expr {int(ceil(double([llength $ordered]) / $::scan_chains))}]
  set lockups 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # The last flop of the chain drives the port, and the last flop of a branch drives a
    # lockup latch, so neither may be a synchronizer's first stage
    for {set last 0} {$last < [llength $members]} {incr last} {
      set domain [lindex $members $last 0]
      if {$last + 1 < [llength $members] && [lindex $members [expr {$last + 1}] 0] eq $domain} continue
      if {![is_sync_first_stage [lindex $members $last 1]]} continue
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {[lindex $candidate 0] eq $domain && ![is_sync_first_stage [lindex $candidate 1]]} {
          set members [linsert [lreplace $members $index $index] $last $candidate]
          break
        }
      }
    }

    set index [expr {$::scan_first_chain + $chain}]
    set previous [port_net "$::scan_in_port\[$index\]"]
    set previous_domain ""
    set previous_flop NULL
    foreach entry $members {
      lassign $entry domain inst
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set previous [add_lockup $previous $previous_flop $chain $lockups]
        incr lockups
      }
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q "scan_q_[$inst getId]"]
      set previous_domain $domain
      set previous_flop $inst
    }
    set port [free_output_port "$::scan_out_port\[$index\]"]
    set driver [lindex $members end 1]
    set q [$driver findITerm Q]
    set net [$q getNet]
    # The port takes a buffer of its own, so that the flop's functional net stays as it was
    set buffer [add_cell $::scan_buffer_master "scan_out_buffer_$index" {*}[$driver getLocation]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port
    puts "scan: chain $index has [llength $members] flops, ends on [$driver getName]"
  }
  puts "scan: $lockups lockup latches"
}

# A latch open while the launching clock is low holds the data for half a cycle
proc add_lockup {data flop chain count} {
  lassign [$flop getLocation] x y
  set latch [add_cell $::lockup_master "scan_lockup_${chain}_$count" $x $y]
  set tie [add_cell $::tie_high_master "scan_lockup_tie_${chain}_$count" $x $y]
  set high [new_net "scan_lockup_high_${chain}_$count"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  set out [new_net "scan_lockup_q_${chain}_$count"]
  [$latch findITerm Q] connect $out
  return $out
}

# SCAN ENABLE TREE
# Sinks are split by location until each group fits the fanout limit; each group gets a
# buffer at its centre, and the buffers are grouped again up to the port.
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_sinks [lrange $sorted $cut end] $limit]
}

# Leaf pins behind the buffers and inverters that placement repair hung on the net,
# which are removed; every leaf must see the port's own polarity.
proc take_tree {net parity sinks_name} {
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      set next [$output getNet]
      $iterm disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      if {$next ne "NULL"} {
        take_tree $next [expr {$kind eq "inv" ? !$parity : $parity}] sinks
        odb::dbNet_destroy $next
      }
    } else {
      if {$parity} {
        error "scan: [$inst getName] sees $::scan_enable_port inverted"
      }
      lappend sinks $iterm
    }
  }
}

proc buffer_tree {port} {
  set root [port_net $port]
  set leaves {}
  take_tree $root 0 leaves
  set sinks {}
  foreach iterm $leaves {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $::scan_fanout} {
    set next {}
    foreach group [split_sinks $sinks $::scan_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group])}]
      set name "${port}_tree_${level}_$buffers"
      # Netlist readers refuse a net and a cell of the same name
      set buffer [add_cell $::scan_buffer_master $name $x $y]
      set net [new_net ${name}_net]
      [$buffer findITerm X] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $root
  }
  puts "scan: $port tree of $buffers buffers in $level levels"
}
