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
  spare_cells {sg13g2_nand2_1 80 sg13g2_nor2_1 80 sg13g2_inv_2 80 sg13g2_buf_2 80 sg13g2_mux2_1 80 sg13g2_xor2_1 80
    sg13g2_a21oi_1 80 sg13g2_o21ai_1 80 sg13g2_sdfrbp_1 24 sg13g2_tielo 160}
  spare_coverage 110.0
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
  spare_cells {sg13g2_nand2_1 100 sg13g2_nor2_1 100 sg13g2_inv_2 100 sg13g2_buf_2 50 sg13g2_mux2_1 50
    sg13g2_xor2_1 50 sg13g2_a21oi_1 50 sg13g2_o21ai_1 50 sg13g2_sdfrbp_1 90 sg13g2_tielo 200}
  spare_coverage 200.0
}
# The derivative for the AFE's 760 um pair pitch: the same rules, its own outline, and
# each channel between lanes at most 40 um with a strap of each supply
set targets(rxdsp_lane_narrow) [dict merge $targets(rxdsp_lane) {
  band_height 215.46
  die_width_max 720.0
}]
set targets(rxdsp_top_narrow) [dict merge $targets(rxdsp_top) {
  band_height 215.46
  channel_width 39.78
  channel_width_max 40.0
  channel_supplies {VDD VSS}
  channel_strap_layer TopMetal1
  die_width_max 3000.0
}]
array set target $targets($::env(BLOCK))

# A deliberately wrong setting, for the test that the check can fail
if {[info exists ::env(CHECK_OVERRIDE)]} {
  eval $::env(CHECK_OVERRIDE)
}

# PENDING MISSES
# A miss listed in signoff/pending under floorplan-BLOCK, with the item's leading words
# before a colon, is printed as open and does not fail the check. A row whose item does
# not fail fails the check, so that it is removed once met.
set pending_items {}
set pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^floorplan-(\S+)\s+([^:]+):} $line -> block item] && $block eq $::env(BLOCK)} {
      dict set pending_items [string trim $item] 0
    }
  }
  close $channel
}

set failures 0
set opens 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: ok   $message"
    return
  }
  foreach item [dict keys $::pending_items] {
    if {[string first $item $message] == 0} {
      puts "check: OPEN $message (signoff/pending)"
      dict set ::pending_items $item 1
      incr ::opens
      return
    }
  }
  puts "check: FAIL $message"
  incr ::failures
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

# Utilization is a target of the placed stage. A later stage, such as the final layout
# of a metal fix, also holds the tree and repair cells, so there it is printed and not
# judged, and the outline's own figures come from the release's floorplan.
set placed_stage [expr {$::env(CHECK_STAGE) eq "7_place"}]
set base_results [expr {[info exists ::env(CHECK_BASE_RESULTS)] ? $::env(CHECK_BASE_RESULTS) : $results}]
if {!$placed_stage} {
  puts "check: note: utilization not judged at stage $::env(CHECK_STAGE), only at 7_place"
}

if {$design eq "rxdsp_lane"} {
  expect {$target_utilization == $target(utilization)} "outline set for $target(utilization) ($target_utilization)"

  # The outline is frozen from the synthesized netlist, before scan and repair
  source $base_results/2_floorplan.area.tcl
  set frozen [expr {($floorplan_cell_area + $macro_area) / $die_area}]
  expect {[near $frozen $target(utilization) $target(utilization_tolerance)]} \
    [format "utilization at the outline freeze %.3f is %.2f +- %.3f" $frozen $target(utilization) $target(utilization_tolerance)]
  if {$placed_stage} {
    expect {$placed_utilization <= $target(placed_utilization_max)} \
      [format "placed utilization %.3f at most %.2f" $placed_utilization $target(placed_utilization_max)]
  }
  if {[info exists target(die_width_max)]} {
    expect {$die_w <= $target(die_width_max)} [format "width %.2f um at most %.2f" $die_w $target(die_width_max)]
  } else {
    set rule_width [expr {$die_h + $target(band_height) + $target(strip_height) - 30.0}]
    expect {[near $die_w $rule_width 4.0]} \
      [format "width %.2f = height + band + strip - 30 um (%.2f)" $die_w $rule_width]
  }
} else {
  set own_area [expr {$die_area - $macro_area}]
  set own_utilization [expr {$cell_area / $own_area}]
  if {$placed_stage} {
    expect {$own_utilization <= $target(utilization_max)} \
      [format "top utilization %.3f over the band and channels (%.0f um2) at most %.2f" \
        $own_utilization $own_area $target(utilization_max)]
  }
}

# CHANNEL SUPPLIES
# Straps of the channel layer that lie inside a channel and run along the lanes beside it
proc channel_supplies {west east bottom top} {
  global target
  set block [ord::get_db_block]
  foreach name $target(channel_supplies) {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $target(channel_strap_layer)} continue
        if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] <= $bottom && [$box yMax] >= $top} {
          incr straps
        }
      }
    }
    expect {$straps >= 1} [format "%d %s strap on %s in the channel from %.2f to %.2f um" \
      $straps $name $target(channel_strap_layer) [microns $west] [microns $east]]
  }
}

# MACROS
set macros [macro_insts]
expect {[llength $macros] == $target(macro_count)} "$target(macro_count) macros ([llength $macros])"
foreach macro $macros {
  expect {[$macro getOrient] eq $macro_orientation} "[$macro getName] in $macro_orientation ([$macro getOrient])"
}
if {[info exists target(die_width_max)] && $design eq "rxdsp_top"} {
  expect {$die_w <= $target(die_width_max)} [format "width %.2f um at most %.2f" $die_w $target(die_width_max)]
}
if {$design eq "rxdsp_lane"} {
  set top_edge [expr {[$die yMax] - [dbu [expr {[info exists column_drop] ? $column_drop : 0.0}]]}]
  foreach macro $macros {
    set box [$macro getBBox]
    expect {[$box xMin] == [$die xMin] && [$box yMax] == $top_edge} \
      "[$macro getName] flush in the column on the west edge, [format %.2f [microns [expr {[$die yMax] - $top_edge}]]] um below the north edge"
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
      set measured [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {[info exists target(channel_width_max)]} {
        expect {$measured <= $target(channel_width_max) && [near $measured $target(channel_width) 0.005]} \
          [format "channel west of %s %.2f um, %.2f at most %.1f" [$macro getName] $measured $target(channel_width) \
            $target(channel_width_max)]
        channel_supplies [[$previous getBBox] xMax] [$box xMin] [$box yMin] [$box yMax]
      } else {
        expect {[near $measured $channel_width 0.5]} "channel of $channel_width um west of [$macro getName]"
      }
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
# Spare flops are scan flops kept off the chains on purpose
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr flops
  }
}
expect {$chained == $flops} "every scan flop on a chain ($chained of $flops, $spare_flops spare flops left out)"
expect {$ends_ok} "no chain ends on a synchronizer's first stage"

# SPARES
# Each group stands at the centre of its cells. The rows are sampled every 5 um, one
# line a row, outside the soft keep-outs, which hold only tree and repair buffers.
expect {$spare_coverage == $target(spare_coverage)} "spares planned within $target(spare_coverage) um ($spare_coverage)"
set spare_counts [dict create]
set spare_groups [dict create]
set unparsed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([gu][0-9]+)_} $name -> group]} {
    lappend unparsed $name
    continue
  }
  dict incr spare_counts [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict lappend spare_groups $group [list [$box xCenter] [$box yCenter]]
}
expect {[llength $unparsed] == 0} "every spare name gives its group [lrange $unparsed 0 5]"
set grid_groups [llength [lsearch -all [dict keys $spare_groups] g*]]
expect {[dict size $spare_groups] > 0} \
  "spare groups found ([dict size $spare_groups], $grid_groups on the grid, [expr {[dict size $spare_groups] - $grid_groups}] by unit)"
foreach {master minimum} $target(spare_cells) {
  set count [expr {[dict exists $spare_counts $master] ? [dict get $spare_counts $master] : 0}]
  expect {$count >= $minimum} "$count spare $master, at least $minimum"
}
set others [lmap master [dict keys $spare_counts] { expr {[dict exists $target(spare_cells) $master] ? "" : $master} }]
expect {[string trim [join $others]] eq ""} "no spare of another master [string trim [join $others]]"

# A spare in use drives a load or a port, after a metal fix
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] || [llength [[$iterm getNet] getBTerms]]} {
        lappend used "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
    }
  }
}
puts "check: spares in use: [llength $used][expr {[llength $used] ? ", [join [lsort -unique $used] {, }]" : ""}]"

set centres {}
dict for {group points} $spare_groups {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  lappend centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc nearest_group {centres x y} {
  set best inf
  foreach {cx cy} $centres {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc sample_coverage {centres step} {
  set block [ord::get_db_block]
  set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set samples 0
  set worst -1
  set where {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      set kept 1
      foreach keepout $keepouts {
        if {$x >= [$keepout xMin] && $x <= [$keepout xMax] && $y >= [$keepout yMin] && $y <= [$keepout yMax]} {
          set kept 0
          break
        }
      }
      if {!$kept} continue
      incr samples
      set distance [nearest_group $centres $x $y]
      if {$distance > $worst} {
        set worst $distance
        set where [list $x $y]
      }
    }
  }
  list $samples $worst $where
}

if {[llength $centres]} {
  lassign [sample_coverage $centres [dbu 5.0]] samples worst where
} else {
  lassign {0 -1 {0 0}} samples worst where
}
puts [format "check: spares: %d groups, %d samples, worst distance %.1f um at %.1f %.1f" \
  [dict size $spare_groups] $samples [microns $worst] [microns [lindex $where 0]] [microns [lindex $where 1]]]
expect {$samples > 0 && $worst >= 0 && $worst <= [dbu $target(spare_coverage)]} \
  [format "every point of the rows within %.1f um of a spare group (worst %.1f um at %.1f %.1f)" \
    $target(spare_coverage) [microns $worst] [microns [lindex $where 0]] [microns [lindex $where 1]]]

dict for {item seen} $pending_items {
  if {!$seen} {
    puts "check: FAIL signoff/pending lists $item, which does not fail"
    incr failures
  }
}
puts "check: $failures failures, $opens open"
if {$failures} {
  exit 1
}
puts [expr {$opens ? "check: OPEN" : "check: PASS"}]
