source $::env(FLOW_LIB)/setup.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# START
# The routed and filled top of release 1.0, as its own flow rebuilt it
set clock_tree_built 1
read_db $::env(ECO_START)
read_timing $repair_corners
read_constraints extracted $repair_corners
set_routing_layers -signal $min_route_layer-$max_route_layer
set block [ord::get_db_block]
set start_insts [lmap inst [$block getInsts] { $inst getName }]
report_summary eco1_before
global_route -start_incremental

proc fail {message} {
  puts "eco1: FAIL $message"
  exit 1
}

# QUERIES
foreach inst [$block getInsts] {
  set text [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $text -> base]} {
    dict lappend registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    fail "register $name found [llength $found] times"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The buffered copy of an input port that the logic reads: the deepest net of the
# buffer tree behind the port with a load to spare, so that the port keeps its one
# buffer and no net goes past the fanout limit
proc port_signal {name} {
  set net [port_net $name]
  set best ""
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach candidate $level {
      if {$depth > 0 && [loads $candidate] < $::max_fanout} {
        set best $candidate
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
    incr depth
  }
  if {$best eq ""} {
    fail "no buffered net of port $name with a load to spare"
  }
  return $best
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# EDITS
set max_fanout 8
set added {}
set touched {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc add {master name pins} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  if {$inst eq "NULL"} {
    fail "cell $name exists"
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc wire {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  return $net
}

# The pin leaves its net for a new one, whose old driver it then takes through the given pin
proc split_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  return $old
}

# ANCHORS
# Register names are those of the RTL, so the logic is found by them and by the ports.
set irq [register u_apb.irq]
set pslverr [register u_apb.pslverr]
set lanes {a b c d}
foreach lane $lanes index {0 1 2 3} {
  set late($lane) [pin_net [register "u_apb.u_sync_lane_status.sync_stage2\[[expr {4 * $index}]\]"] Q]
  set sequence($lane) [pin_net [register "u_apb.u_sync_lane_status.sync_stage2\[[expr {4 * $index + 1}]\]"] Q]
  set prdata($lane) [register "u_apb.prdata\[[expr {10 + $index}]\]"]
  set pwdata($lane) [port_signal "apb_pwdata\[[expr {10 + $index}]\]"]
}
set enable_model [register "u_apb.irq_enable\[9\]"]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set paddr($bit) [port_signal "apb_paddr\[$bit\]"]
}
set psel [port_signal apb_psel]
set penable [port_signal apb_penable]
set pwrite [port_signal apb_pwrite]
set pslverr_q [pin_net $pslverr Q]

# Each new register is named as synthesis names the patched RTL's, after the model of
# IRQ_EN bit 9, so that the equivalence checks pair them
set model_name [$enable_model getName]
if {![regsub {\\\[9\\\]} $model_name {\\[BIT\\]} enable_pattern]} {
  fail "register name $model_name has no bit index"
}
set model_net_name [[pin_net $enable_model Q] getName]
regsub {\\\[9\\\]} $model_net_name {\\[BIT\\]} enable_net_pattern

# DECODE
# STATUS (word 6) and IRQ_EN (word 7) share every address bit but bit 2
set n [wire eco1_addr_high_zero]
add sg13g2_nor4_1 eco1_addr_high [list A $paddr(11) B $paddr(10) C $paddr(9) D $paddr(8) Y $n]
set m [wire eco1_addr_mid_zero]
add sg13g2_nor3_1 eco1_addr_mid [list A $paddr(7) B $paddr(6) C $paddr(5) Y $m]
set select_pair [wire eco1_select_status_pair]
add sg13g2_and4_1 eco1_decode_pair [list A $n B $m C $paddr(4) D $paddr(3) X $select_pair]
set select_status [wire eco1_select_status]
add sg13g2_nor2b_1 eco1_decode_status [list A $paddr(2) B_N $select_pair Y $select_status]
set select_enable [wire eco1_select_irq_enable]
add sg13g2_and2_1 eco1_decode_irq_enable [list A $select_pair B $paddr(2) X $select_enable]

# ACCESS
# A read is registered in the setup phase, a write in the access phase unless it errs.
set busy [wire eco1_enable_or_write]
add sg13g2_or2_1 eco1_access_busy [list A $penable B $pwrite X $busy]
set read_setup [wire eco1_read_setup]
add sg13g2_nor2b_1 eco1_access_read [list A $busy B_N $psel Y $read_setup]
set read_status [wire eco1_read_status]
add sg13g2_and2_1 eco1_read_status_gate [list A $read_setup B $select_status X $read_status]
set read_enable [wire eco1_read_irq_enable]
add sg13g2_and2_1 eco1_read_irq_enable_gate [list A $read_setup B $select_enable X $read_enable]
set write_any [wire eco1_write_irq_enable_any]
add sg13g2_and4_1 eco1_write_access [list A $psel B $penable C $pwrite D $select_enable X $write_any]
set write_enable [wire eco1_write_irq_enable]
add sg13g2_nor2b_1 eco1_write_gate [list A $pslverr_q B_N $write_any Y $write_enable]

# LANE FAULTS, ENABLES AND READ DATA
foreach lane $lanes index {0 1 2 3} {
  set bit [expr {10 + $index}]
  set fault($lane) [wire eco1_lane_fault_$lane]
  add sg13g2_or2_1 eco1_fault_$lane [list A $late($lane) B $sequence($lane) X $fault($lane)]

  set enable($lane) [wire [string map [list BIT $bit] $enable_net_pattern]]
  set enable_next($lane) [wire eco1_irq_enable_next_$lane]
  add sg13g2_mux2_1 eco1_irq_enable_mux_$lane [list A0 $enable($lane) A1 $pwdata($lane) S $write_enable X $enable_next($lane)]
  set flop($lane) [add sg13g2_sdfrbpq_1 [string map [list BIT $bit] $enable_pattern] \
    [list D $enable_next($lane) Q $enable($lane)]]

  set read_bits [wire eco1_read_bits_$lane]
  add sg13g2_a22oi_1 eco1_read_bit_$lane [list A1 $read_status A2 $fault($lane) B1 $read_enable B2 $enable($lane) Y $read_bits]
  set old_data [split_pin $prdata($lane) D]
  set new_data [wire eco1_prdata_next_$lane]
  add sg13g2_nand2b_1 eco1_prdata_merge_$lane [list A_N $old_data B $read_bits Y $new_data]
  [$prdata($lane) findITerm D] connect $new_data
}

# INTERRUPT
set pending_ab [wire eco1_irq_pending_ab]
add sg13g2_a22oi_1 eco1_irq_lanes_ab [list A1 $fault(a) A2 $enable_next(a) B1 $fault(b) B2 $enable_next(b) Y $pending_ab]
set pending_cd [wire eco1_irq_pending_cd]
add sg13g2_a22oi_1 eco1_irq_lanes_cd [list A1 $fault(c) A2 $enable_next(c) B1 $fault(d) B2 $enable_next(d) Y $pending_cd]
set old_irq [split_pin $irq D]
set new_irq [wire eco1_irq_next]
add sg13g2_nand3b_1 eco1_irq_merge [list A_N $old_irq B $pending_ab C $pending_cd Y $new_irq]
[$irq findITerm D] connect $new_irq
touch $new_irq

puts "eco1: [llength $added] cells added by the change"

# TREES
# A net of a buffer tree is known by its root and its parity, through buffers and
# inverters, so that a new pin joins a copy of the same signal.
proc root_of {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } else {
      return [list [$net getName] $parity]
    }
  }
  fail "tree of [$net getName] deeper than 64"
}

# The nets that feed the given pin of the block's flops and share the model net's root,
# each with the centre of its loads
proc tree_nets {pin model} {
  set root [root_of $model]
  set nets {}
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst] || [lsearch -exact $::added $inst] >= 0} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $nets $net]} continue
    if {[root_of $net] ne $root} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    dict set nets $net [centre $sinks]
  }
  return $nets
}

# The nearest of those nets with a load to spare
proc nearest_net {nets location} {
  set best ""
  dict for {net place} $nets {
    if {[loads $net] >= $::max_fanout} continue
    if {$best eq "" || [distance $place $location] < $best_distance} {
      set best $net
      set best_distance [distance $place $location]
    }
  }
  if {$best eq ""} {
    fail "no net with a load to spare"
  }
  return $best
}

# PLACEMENT
# Each new cell starts at the centre of the cells it connects to, the flops last, and
# the detailed placer then takes it to the nearest free sites with every start cell
# locked. Fill is taken out first to free the sites and put back at the end.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[loads $net] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lappend found $neighbour
      }
    }
  }
  return $found
}

foreach round {1 2 3} {
  foreach inst $added {
    set near [neighbours $inst]
    if {[llength $near]} {
      lassign [centre $near] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "[$inst getName] has no placed neighbour"
  }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CLOCK, RESET AND SCAN ENABLE
# Each new flop takes the nearest leaf of the pclk tree, and the nearest net of the pclk
# reset and scan enable trees, that has a load to spare under the fanout limit of 8.
set clock_nets [tree_nets CLK [pin_net $irq CLK]]
set reset_nets [tree_nets RESET_B [pin_net $irq RESET_B]]
set enable_nets [tree_nets SCE [pin_net $irq SCE]]
foreach lane $lanes {
  set location [$flop($lane) getLocation]
  foreach {pin nets} [list CLK $clock_nets RESET_B $reset_nets SCE $enable_nets] {
    set iterm [$flop($lane) findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set net [nearest_net $nets $location]
    $iterm connect $net
    touch $net
    puts "eco1: [$flop($lane) getName] $pin on [$net getName] ([loads $net] loads)"
  }
}

# SCAN
# The new flops go into the chain between the nearest pair of pclk flops that follow each
# other directly, so the chain keeps its domains and needs no new lockup latch.
proc chain_source {inst} {
  set net [pin_net $inst SCD]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      return $source
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
      return ""
    }
    set net [pin_net $source A]
  }
  return ""
}

set new_centre [centre [lmap lane $lanes { set flop($lane) }]]
set target ""
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [lsearch -exact $added $inst] >= 0} continue
  if {[clock_source [pin_net $inst CLK]] ne "pclk"} continue
  set source [chain_source $inst]
  if {$source eq "" || [clock_source [pin_net $source CLK]] ne "pclk"} continue
  set gap [expr {[distance [$inst getLocation] $new_centre] + [distance [$source getLocation] $new_centre]}]
  if {$target eq "" || $gap < $target_gap} {
    set target $inst
    set target_gap $gap
  }
}
if {$target eq ""} {
  fail "no pclk chain link found"
}
set chain_in [split_pin $target SCD]
set order [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
  [lmap lane $lanes { set flop($lane) }]]
foreach inst $order {
  [$inst findITerm SCD] connect $chain_in
  touch $chain_in
  set chain_in [pin_net $inst Q]
}
[$target findITerm SCD] connect $chain_in
touch $chain_in
puts "eco1: chain link [[chain_source [lindex $order 0]] getName] -> [join [lmap inst $order { $inst getName }] { -> }] -> [$target getName]"

global_connect

# TIMING OF THE CHANGE
# The new ends and the ends whose logic changed, in both modes, on placement estimates
# for the new wires. An end short of the hold margin gets a delay cell at its pin.
proc end_pins {} {
  set pins {}
  foreach lane $::lanes {
    foreach pin {D SCD} {
      lappend pins [$::flop($lane) getName]/$pin
    }
    lappend pins [$::prdata($lane) getName]/D
  }
  lappend pins [$::irq getName]/D [$::target getName]/SCD
  return $pins
}

proc pin_slack {names delay corner} {
  set worst 1e9
  foreach path [find_timing_paths -to [get_pins $names] -path_delay $delay -scene $corner -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc end_slacks {label} {
  foreach corner $::repair_corners {
    puts [format "eco1: %s %s changed ends setup %.3f hold %.3f" $label $corner \
      [pin_slack [end_pins] max $corner] [pin_slack [end_pins] min $corner]]
  }
}

proc hold_misses {margin} {
  set misses {}
  foreach name [end_pins] {
    foreach corner $::repair_corners {
      if {[pin_slack $name min $corner] < $margin} {
        lappend misses $name
        break
      }
    }
  }
  return $misses
}

proc legalize_added {} {
  remove_fillers
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
end_slacks func
set delay_count 0
foreach mode {func shift} {
  if {$mode eq "shift"} {
    regsub {\.func\.sdc$} $::env(SDC_FILE) .shift.sdc shift_sdc
    set_mode shift
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    end_slacks shift
  }
  foreach name [hold_misses $eco_hold_margin] {
    set pin [get_pins $name]
    set owner [$block findInst [get_full_name [$pin instance]]]
    set buffer_name eco1_hold_$delay_count
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list $name] \
      -location [lmap value [$owner getLocation] { microns $value }] -buffer_name $buffer_name -net_name ${buffer_name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend added $buffer
    touch [pin_net $buffer X]
    touch [pin_net $buffer A]
    incr delay_count
  }
  puts "eco1: $mode hold delay cells $delay_count so far"
}
if {$delay_count} {
  legalize_added
  estimate_parasitics -placement
  end_slacks shift_after
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set rerouted {}
foreach net $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $results/eco1.drc.rpt -droute_end_iter $route_iterations -verbose 1
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $results/eco1.antenna.rpt

# FILL AND RESULTS
filler_placement $fill_cells
global_connect
check_placement

set channel [open $results/eco1_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $channel [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $channel
set channel [open $results/eco1_nets.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel
puts "eco1: [llength $added] cells added, [llength $rerouted] nets routed again"

# The session ends under the shift constraints, so these are the shift mode's figures
read_extracted $repair_corners
end_slacks routed_shift
report_summary eco1_shift
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final_nominal.spef
foreach corner $repair_corners {
  corner_spef $results/final_nominal.spef $corner $results/final_$corner.spef
}
file delete $results/final_nominal.spef
