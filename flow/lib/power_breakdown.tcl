# Power of one level by group and by unit, from the sign-off's power run: its instance
# powers and the activity it annotated, with the final layout and its typical parasitics.
# The clock network is traced from the clock ports through buffers, inverters, muxes and
# clock gates down to the clock pins of flip-flops, latches, SRAMs and partitions.

foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
read_db $::env(BREAKDOWN_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BREAKDOWN_SPEF)] 1]
read_spef $::env(BREAKDOWN_SPEF)
sta::set_path_divider /

set frequency 125e6
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ACTIVITY
# Transitions per second of each pin, as the sign-off's run set them
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)
proc transitions {pin} {
  if {[info exists ::so::activity($pin)]} { return [lindex $::so::activity($pin) 0] }
  return 0
}

# INSTANCE POWER
set power [dict create]
set file [open $::env(BREAKDOWN_INSTANCES)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name [list $cell $internal $switching $leakage]
}
close $file

# CLOCK NETWORK
proc is_register {master} {
  return [regexp {^sg13g2_(s?dfr|dfr|dllr|dlh|dll|sdf|RM_)|^RM_IHPSG13|^rxdsp_lane} $master]
}
proc is_clock_cell {master} {
  return [regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp|dlygate|nand2|nor2|and2|or2|a21o|o21ai|xor2|xnor2)} $master]
}

set clock_cells [dict create]
set gated_registers [dict create]
set registers_seen [dict create]
set clock_nets [dict create]
set leaf_drivers [dict create]
set pending {}
foreach port $::env(BREAKDOWN_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { puts "ERROR: no clock port $port"; exit 1 }
  lappend pending [list [$bterm getNet] 0 $port]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net gated driver
  set name [$net getName]
  if {[dict exists $clock_nets $name]} continue
  dict set clock_nets $name [list $driver $gated]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[is_register $master]} {
      if {[regexp {^(CLK|GATE_N|GATE|.*_CLK|smp|rxclk|txclk|test_clk)$} $pin]} {
        dict set registers_seen $inst_name $master
        dict set leaf_drivers [lindex [split $driver /] 0] 1
        if {$gated} { dict set gated_registers $inst_name 1 }
      }
      continue
    }
    if {![is_clock_cell $master]} continue
    set is_gate [regexp {gcp} $master]
    # A clock gate's enable and a mux's select are data, not clock
    if {$is_gate && $pin ne "CLK"} continue
    if {[regexp {mux2} $master] && $pin eq "S"} continue
    dict set clock_cells $inst_name $master
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] [expr {$gated || $is_gate}] $inst_name/[[$out getMTerm] getName]]
      }
    }
  }
}

# UNITS
# Synthesis flattens the logic, so a cell without its unit's prefix takes the unit of
# the first named cells that it drives.
set unit_memo [dict create]
proc unit_of {name} {
  global unit_memo block
  set unit [lindex [split $name .] 0]
  if {[string match u_* $unit] && [string first . $name] > 0} { return $unit }
  if {[dict exists $unit_memo $name]} { return [dict get $unit_memo $name] }
  dict set unit_memo $name (top)
  set inst [$block findInst $name]
  set found (top)
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set candidate [unit_of [[$sink getInst] getName]]
        if {$candidate ne "(top)"} { set found $candidate; break }
      }
      if {$found ne "(top)"} break
    }
  }
  dict set unit_memo $name $found
  return $found
}

# GROUPS
set groups {clock_network registers sram partitions combinational}
foreach group $groups { dict set group_power $group {0 0 0 0}; dict set group_count $group 0 }
set unit_power [dict create]
dict for {name entry} $power {
  lassign $entry cell internal switching leakage
  if {[dict exists $clock_cells $name]} {
    set group clock_network
  } elseif {[string match RM_IHPSG13* $cell]} {
    set group sram
  } elseif {$cell eq "rxdsp_lane"} {
    set group partitions
  } elseif {[regexp {^sg13g2_(sdf|dfr|dll|dlh)} $cell]} {
    set group registers
  } else {
    set group combinational
  }
  lassign [dict get $group_power $group] i s l c
  dict set group_power $group [list [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}] 0]
  dict incr group_count $group
  if {$group eq "clock_network" && ![dict exists $leaf_drivers $name]} {
    set unit (clock_trunk)
  } else {
    set unit [unit_of $name]
  }
  if {![dict exists $unit_power $unit]} { dict set unit_power $unit [dict create] }
  set value [expr {$internal + $switching + $leakage}]
  set previous 0
  if {[dict exists $unit_power $unit $group]} { set previous [dict get $unit_power $unit $group] }
  dict set unit_power $unit $group [expr {$previous + $value}]
}

# SWITCHED CAPACITANCE OF THE CLOCK NETS
set clock_cap 0
set clock_switched 0
set clock_wire 0
dict for {name entry} $clock_nets {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} continue
  set pin_cap [$sta_net pin_capacitance $scene max]
  set wire_cap [$sta_net wire_capacitance $scene max]
  set driver [lindex $entry 0]
  set rate [transitions [string map {/ .} $driver]]
  if {$rate == 0} { set rate [transitions $driver] }
  set clock_cap [expr {$clock_cap + $pin_cap + $wire_cap}]
  set clock_wire [expr {$clock_wire + $wire_cap}]
  set clock_switched [expr {$clock_switched + ($pin_cap + $wire_cap) * $rate / $frequency / 2.0}]
}

set registers [llength [dict keys $registers_seen]]
set flops 0
set gated_flops 0
dict for {name master} $registers_seen {
  if {[regexp {^sg13g2_(sdf|dfr)} $master]} {
    incr flops
    if {[dict exists $gated_registers $name]} { incr gated_flops }
  }
}

# REPORT
set out [open $::env(BREAKDOWN_OUT) w]
set total 0
dict for {group entry} $group_power { lassign $entry i s l; set total [expr {$total + $i + $s + $l}] }
puts $out "level\t$::env(BREAKDOWN_LEVEL)"
puts $out "total_mw\t[format %.3f [expr {$total * 1e3}]]"
foreach group $groups {
  lassign [dict get $group_power $group] i s l
  puts $out "group\t$group\t[dict get $group_count $group]\t[format %.3f [expr {$i * 1e3}]]\t[format %.3f [expr {$s * 1e3}]]\t[format %.4f [expr {$l * 1e3}]]\t[format %.3f [expr {($i + $s + $l) * 1e3}]]"
}
set leakage 0
dict for {group entry} $group_power { set leakage [expr {$leakage + [lindex $entry 2]}] }
puts $out "leakage_mw\t[format %.4f [expr {$leakage * 1e3}]]"
puts $out "flops\t$flops"
puts $out "gated_flops\t$gated_flops"
puts $out "gated_share_pct\t[format %.1f [expr {$flops ? 100.0 * $gated_flops / $flops : 0}]]"
puts $out "clock_cells\t[llength [dict keys $clock_cells]]"
puts $out "clock_nets\t[llength [dict keys $clock_nets]]"
puts $out "clock_net_cap_pf\t[format %.2f [expr {$clock_cap * 1e12}]]"
puts $out "clock_wire_cap_pf\t[format %.2f [expr {$clock_wire * 1e12}]]"
puts $out "clock_switched_cap_pf_per_cycle\t[format %.2f [expr {$clock_switched * 1e12}]]"
dict for {unit entry} $unit_power {
  set line "unit\t$unit"
  foreach group $groups {
    set value 0
    if {[dict exists $entry $group]} { set value [dict get $entry $group] }
    append line "\t[format %.3f [expr {$value * 1e3}]]"
  }
  puts $out $line
}
close $out
puts "BREAKDOWN WRITTEN $::env(BREAKDOWN_OUT)"
