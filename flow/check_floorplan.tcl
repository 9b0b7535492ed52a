source [file join [file dirname [info script]] lib setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl

# TARGETS
# The floorplan of the specification, held against the flow's settings and the layout.
set targets(rxdsp_lane) {
  utilization 0.52
  utilization_tolerance 0.015
  placed_utilization_max 0.60
  band_height 162.54
  strip_height 7.56
  channel_width 40.0
  macro_orientation R0
  macro_count 3
  scan_chains 4
  max_route_layer Metal5
  grid_layers {Metal1 Metal5 TopMetal1}
  supply_pin_layer TopMetal1
  south {smp afe_adc* afe_phase*}
  north {rxclk txclk test_clk test_mode scan_* rst_* tx_sym* fifo_* err_* cfg_* lane_status* phase_code*}
}
set targets(rxdsp_top) {
  utilization_max 0.60
  band_height 162.54
  strip_height 7.56
  channel_width 40.0
  macro_orientation R0
  macro_count 4
  scan_chains 4
  max_route_layer TopMetal1
  grid_layers {Metal1 TopMetal1 TopMetal2}
  supply_pin_layer TopMetal2
  south {smp_* afe_adc_* afe_phase_* rxclk}
  north {txclk pclk rx_* tx_* apb_* rst_* test_* scan_*}
}
array set target $targets($design)

# A deliberately wrong setting, for the test that the check can fail
if {[info exists ::env(CHECK_OVERRIDE)]} {
  eval $::env(CHECK_OVERRIDE)
}

set failures 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: ok   $message"
  } else {
    puts "check: FAIL $message"
    incr ::failures
  }
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

read_db $results/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set die_area [expr {$die_w * $die_h}]

# SETTINGS
expect {$macro_orientation eq $target(macro_orientation)} "macros are asked for in $target(macro_orientation) ($macro_orientation)"
expect {$max_route_layer eq $target(max_route_layer)} "signals route up to $target(max_route_layer) ($max_route_layer)"
expect {$supply_pin_layer eq $target(supply_pin_layer)} "supply pins on $target(supply_pin_layer) ($supply_pin_layer)"
expect {$scan_chains == $target(scan_chains)} "$target(scan_chains) scan chains are asked for ($scan_chains)"
expect {$channel_width == $target(channel_width)} "channels of $target(channel_width) um ($channel_width)"
expect {$band_height == $target(band_height)} "band of $target(band_height) um ($band_height)"
expect {$strip_height == $target(strip_height)} "port strip of $target(strip_height) um ($strip_height)"

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / $die_area}]
puts [format "check: die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.3f" \
  $die_w $die_h $cell_area $macro_area $placed_utilization]

if {$design eq "rxdsp_lane"} {
  expect {$target_utilization == $target(utilization)} "outline set for $target(utilization) ($target_utilization)"

  # The outline is frozen from the synthesized netlist, before scan and repair
  source $results/2_floorplan.area.tcl
  set frozen [expr {($floorplan_cell_area + $macro_area) / $die_area}]
  expect {[near $frozen $target(utilization) $target(utilization_tolerance)]} \
    [format "utilization at the outline freeze %.3f is %.2f +- %.3f" $frozen $target(utilization) $target(utilization_tolerance)]
  expect {$placed_utilization <= $target(placed_utilization_max)} \
    [format "placed utilization %.3f at most %.2f" $placed_utilization $target(placed_utilization_max)]
  set rule_width [expr {$die_h + $target(band_height) + $target(strip_height) - 30.0}]
  expect {[near $die_w $rule_width 4.0]} \
    [format "width %.2f = height + band + strip - 30 um (%.2f)" $die_w $rule_width]
} else {
  set own_area [expr {$die_area - $macro_area}]
  set own_utilization [expr {$cell_area / $own_area}]
  expect {$own_utilization <= $target(utilization_max)} \
    [format "top utilization %.3f over the band and channels (%.0f um2) at most %.2f" \
      $own_utilization $own_area $target(utilization_max)]
}

# MACROS
set macros [macro_insts]
expect {[llength $macros] == $target(macro_count)} "$target(macro_count) macros ([llength $macros])"
foreach macro $macros {
  expect {[$macro getOrient] eq $macro_orientation} "[$macro getName] in $macro_orientation ([$macro getOrient])"
}
if {$design eq "rxdsp_lane"} {
  set top_edge [$die yMax]
  foreach macro $macros {
    set box [$macro getBBox]
    expect {[$box xMin] == [$die xMin] && [$box yMax] == $top_edge} \
      "[$macro getName] flush in the column from the north-west corner"
    set top_edge [expr {[$box yMin] - [dbu $channel_width]}]
    set pins_south 1
    foreach mterm [[$macro getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin_box [$mterm getBBox]
      if {[$pin_box yMin] > 1000} {
        set pins_south 0
      }
    }
    expect {$pins_south} "[$macro getName] has its pin edge south"
  }
} else {
  set previous ""
  foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$macro getBBox]
    expect {[$box yMin] == [$die yMin] + [dbu $target(strip_height)]} "[$macro getName] on the port strip"
    if {$previous ne ""} {
      expect {[string compare [$previous getName] [$macro getName]] < 0} "[$macro getName] east of [$previous getName]"
      expect {[near [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]] $channel_width 0.5]} \
        "channel of $channel_width um west of [$macro getName]"
    }
    set previous $macro
  }
  set lane_top [microns [[[lindex $macros 0] getBBox] yMax]]
  expect {[near [expr {$die_h - $lane_top}] $target(band_height) 4.0]} \
    [format "band height %.2f um" [expr {$die_h - $lane_top}]]
}

# KEEP-OUTS
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$design eq "rxdsp_lane"} {
  expect {$soft >= [llength $macros] - 1} "soft keep-outs in the SRAM channels ($soft)"
}
set rows_clear 1
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      set rows_clear 0
    }
  }
}
expect {$rows_clear} "no row runs under a macro"

# PINS
proc edge_of {bterm} {
  upvar die die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  return east
}
set wrong {}
foreach side {south north} {
  foreach name [port_names $target($side)] {
    set bterm [$block findBTerm $name]
    if {[edge_of $bterm] ne $side} {
      lappend wrong "$name ([edge_of $bterm])"
    }
  }
}
expect {[llength $wrong] == 0} "pins on their edges [lrange $wrong 0 5]"
if {$design eq "rxdsp_lane"} {
  set column_east [tcl::mathfunc::max {*}[lmap macro $macros { [$macro getBBox] xMax }]]
  set west {}
  foreach name [port_names $target(north)] {
    set box [[$block findBTerm $name] getBBox]
    if {[$box xMin] < $column_east} {
      lappend west $name
    }
  }
  expect {[llength $west] == 0} "north pins east of the SRAM column [lrange $west 0 5]"
} else {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach name {rxclk txclk pclk} {
    set box [[$block findBTerm $name] getBBox]
    expect {abs(([$box xMin] + [$box xMax]) / 2 - $centre) < [dbu 200]} "$name at the centre"
  }
}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
expect {[llength $high] == 0} "signal pins at or below $max_route_layer [lrange $high 0 5]"

# GRID
set layers {}
set supply_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      # Patches the grid generator adds for minimum area are no straps
      if {[$box getWireShapeType] eq "DRCFILL"} continue
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set layers [lsort -unique $layers]
expect {$layers eq [lsort $target(grid_layers)]} "grid on $target(grid_layers) ($layers)"
expect {[lsort -unique $supply_pins] eq [list $target(supply_pin_layer)]} \
  "supply pins on $target(supply_pin_layer) ([lsort -unique $supply_pins])"

# SCAN CHAINS
# Each chain is followed from its scan input through scan data pins, lockup latches and
# buffers to its scan output.
proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf_[0-9]+|dlygate)} $master]} {
    return X
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return Y
  }
  return ""
}

# What a scan data net reaches through buffers: scan data pins, lockup latches, or a port
proc next_stage {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master)} {
        lappend found [list inst $inst]
      } elseif {[buffer_output $inst] ne ""} {
        set output [[$inst findITerm [buffer_output $inst]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}
set chained 0
set ends_ok 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [expr {$scan_first_chain + $chain}]
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set length 0
  set last NULL
  set reached 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      puts "check: chain $index stops at [$net getName]: $next"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set reached [expr {$item eq "$scan_out_port\[$index\]"}]
      break
    }
    if {[is_scan_flop $item]} {
      incr length
      set last $item
    }
    set net [[$item findITerm Q] getNet]
  }
  expect {$reached && $length > 0} "chain $index runs from $scan_in_port\[$index\] to $scan_out_port\[$index\] ($length flops)"
  if {$reached} {
    incr chained $length
    if {$last ne "NULL" && [is_sync_first_stage $last]} {
      set ends_ok 0
    }
  }
}
set flops [llength [lsearch -all -inline [lmap inst [$block getInsts] { is_scan_flop $inst }] 1]]
expect {$chained == $flops} "every scan flop on a chain ($chained of $flops)"
expect {$ends_ok} "no chain ends on a synchronizer's first stage"

puts "check: $failures failures"
if {$failures} {
  exit 1
}
puts "check: PASS"
