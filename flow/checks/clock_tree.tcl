source [file join [file dirname [file dirname [info script]]] lib setup.tcl]
source $flow_dir/checks/flat_design.tcl

load_flat
set_propagated_clock [all_clocks]
puts "clock: drivers without RC: [rc_text [missing_rc]]"

# LIMITS
# Taken from the clock settings of each level
set cluster 0
foreach level {rxdsp_lane rxdsp_top} {
  set settings [interp create]
  $settings eval [list source $flow_dir/$level/clock.tcl]
  set insertion_limit($level) [$settings eval set max_insertion]
  set skew_limit($level) [$settings eval set max_skew]
  set cluster [expr {max($cluster, [$settings eval set cts_cluster_size])}]
  interp delete $settings
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "clock: FAIL $message"
}

# TREE
# A built tree drives each register from a cluster of at most the cluster size, so a
# clock net with more than twice that many loads means that no tree has been built.
set largest 0
foreach pin [all_registers -clock_pins] {
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  if {$loads > $largest} {
    set largest $loads
    set widest [get_full_name $pin]
  }
}
set tree_limit [expr {2 * $cluster}]
if {$largest > $tree_limit} {
  fail "the clock tree is missing: the clock net at $widest drives $largest loads, a built tree at most $tree_limit"
}

# SINKS
# Every flop's clock pin and every SRAM clock pin, with the late arrival of the rising
# edge from the clock's block pin. An SRAM is a register of both its clocks, so each of
# its clock pins is kept only under the clock that reaches it.
set sram_pins 0
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {$clock ni [lmap domain [get_property $pin clocks] { get_name $domain }]} continue
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $clock at $name"
      continue
    }
    if {[string match *u_macro/?_CLK $name]} {
      incr sram_pins
    }
    set scope [expr {[regexp {^(u_lane_[a-d])/} $name -> lane] ? $lane : "top"}]
    lappend arrivals($clock,$scope) $arrival
    lappend arrivals($clock,block) $arrival
  }
}
if {$sram_pins != 24} {
  fail "$sram_pins SRAM clock pins reached, expected 24"
}

# LANE PIN
# smp counts from where the top hands it to the lane. The top's driver of that net
# stands in for the pin, so the top's wire counts against the lane.
proc lane_pin_arrival {lane port} {
  set net [get_nets -of_objects [get_pins $lane/$port]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports] == 1} {
    return [get_property [lindex $ports 0] arrival_max_rise]
  }
  error "clock: no driver of $lane/$port"
}

# TABLE
set rows {}
proc judge {clock scope origin insertion skew} {
  set times $::arrivals($clock,$scope)
  set low [expr {[tcl::mathfunc::min {*}$times] - $origin}]
  set high [expr {[tcl::mathfunc::max {*}$times] - $origin}]
  set spread [expr {$high - $low}]
  set verdict pass
  if {$insertion ne "-" && $high > $insertion} {
    fail [format "%s in %s: insertion %.3f ns over %.1f ns" $clock $scope $high $insertion]
    set verdict FAIL
  }
  if {$skew ne "-" && $spread > $skew} {
    fail [format "%s in %s: skew %.3f ns over %.1f ns" $clock $scope $spread $skew]
    set verdict FAIL
  }
  lappend ::rows [format "%-6s %-8s %5d %8.3f %8.3f %6s %8.3f %6s %s" $clock $scope \
    [llength $times] $low $high $insertion $spread $skew $verdict]
}

proc limit {table level clock} {
  upvar #0 $table limits
  expr {[dict exists $limits($level) $clock] ? [dict get $limits($level) $clock] : "-"}
}

foreach clock {rxclk txclk} {
  foreach lane $lanes {
    if {[info exists arrivals($clock,$lane)]} {
      judge $clock $lane 0.0 [limit insertion_limit rxdsp_top $clock] [limit skew_limit rxdsp_lane $clock]
    } else {
      fail "$clock reaches nothing in $lane"
    }
  }
  judge $clock block 0.0 [limit insertion_limit rxdsp_top $clock] [limit skew_limit rxdsp_top $clock]
}
foreach lane $lanes {
  set clock smp_[string index $lane end]
  if {[info exists arrivals($clock,$lane)]} {
    judge $clock $lane [lane_pin_arrival $lane smp] [limit insertion_limit rxdsp_lane smp] [limit skew_limit rxdsp_lane smp]
  } else {
    fail "$clock reaches nothing in $lane"
  }
}
if {[info exists arrivals(pclk,block)]} {
  judge pclk block 0.0 [limit insertion_limit rxdsp_top pclk] [limit skew_limit rxdsp_top pclk]
} else {
  fail "pclk reaches nothing"
}

set channel [open $::env(OUT).txt w]
set header [format "%-6s %-8s %5s %8s %8s %6s %8s %6s %s" clock scope sinks earliest latest limit skew limit result]
foreach line [concat [list "corner $corner, parasitics $::env(PARASITICS), times in ns" $header] $rows] {
  puts "clock: $line"
  puts $channel $line
}
close $channel

if {$failures} {
  puts "clock: FAIL at $corner, $failures faults"
  exit 1
}
puts "clock: PASS at $corner"
