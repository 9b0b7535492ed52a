# NETLISTS
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
set block [ord::get_db_block]

# CHAIN CELLS
# A chain passes a scan flop from SCD to Q and a lockup latch from D to Q. Buffers,
# inverters and delay cells that repair hung on the chain are followed through.
proc chain_step {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
    return [list flop Q]
  }
  if {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
    return [list lockup Q]
  }
  if {[regexp {^sg13g2_(buf|dlygate[0-9a-z]+)_[0-9]+$} $master] && $pin eq "A"} {
    return [list buffer X]
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master] && $pin eq "A"} {
    return [list inverter Y]
  }
  return {}
}

# Every chain cell or scan output that the net reaches through buffers and inverters
proc successors {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set step [chain_step $iterm]
    if {$step eq ""} continue
    lassign $step kind output
    set inst [$iterm getInst]
    set next [[$inst findITerm $output] getNet]
    if {$kind in {flop lockup}} {
      lappend found [list $kind $inst $parity]
    } elseif {$next ne "NULL"} {
      set flip [expr {$kind eq "inverter" ? !$parity : $parity}]
      lappend found {*}[successors $next $flip]
    }
  }
  return $found
}

proc describe {item} {
  lassign $item kind object
  expr {$kind eq "port" ? "port $object" : "$kind [$object getName]"}
}

# TRACE
# From each scan input to the scan output of the same index, one chain cell at a time
set failures 0
set chained 0
set channel [open $::env(OUT) w]
for {set chain 0} {$chain < $::env(PORTS)} {incr chain} {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "scan: FAIL chain $chain: $port is not connected"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set parity 0
  set flops 0
  set lockups 0
  set seen [dict create]
  set end ""
  while {1} {
    set next [successors $net $parity]
    if {[llength $next] != 1} {
      set reached [join [lmap item $next { describe $item }] ", "]
      puts [string trimright "scan: FAIL chain $chain: after $flops flops the chain reaches [llength $next] chain cells or outputs $reached"]
      incr failures
      break
    }
    lassign [lindex $next 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $seen $object]} {
      puts "scan: FAIL chain $chain: loop at [$object getName]"
      incr failures
      break
    }
    dict set seen $object 1
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "scan: FAIL chain $chain: [$object getName] drives nothing"
      incr failures
      break
    }
  }
  if {$end eq ""} continue
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan: FAIL chain $chain ends on $end"
    incr failures
    continue
  }
  if {$parity} {
    puts "scan: FAIL chain $chain inverts"
    incr failures
    continue
  }
  puts "scan: chain $chain has $flops flops and $lockups lockup latches"
  incr chained $flops
  puts $channel "$chain $flops $lockups"
}
close $channel

# FLOPS OFF THE CHAINS
# Spare flops are scan flops kept off the chains on purpose, so they are counted apart
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[regexp {(^|/)spare_[^/]*$} [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "scan: $scan_flops scan flops in the design, $chained on the chains, $spare_flops spare flops left out"
if {$failures == 0 && $chained != $scan_flops} {
  puts "scan: FAIL [expr {$scan_flops - $chained}] scan flops are on no chain"
  incr failures
}
if {$failures} {
  puts "scan: $failures chains are broken"
  exit 1
}
