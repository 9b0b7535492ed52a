lassign $argv out parasitics netlists
set files [lrange $argv 3 end]
set delay_limit 4.0
set spread_limit 1.0
set corners {slow fast}
array set names {
  store_pointer {Store write pointer}
  fifo_pointer {Skew FIFO write pointer}
}

# ROWS
set failures 0
set keys {}
foreach file $files {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 9 || ![string is double -strict [lindex $line 6]] || ![string is double -strict [lindex $line 7]]
        || ![string is digit -strict [lindex $line 8]]} {
      puts "gray: FAIL unreadable line in $file: $line"
      incr failures
      continue
    }
    lassign $line corner bus instance launch capture width delay spread unannotated
    set key [list $bus $instance $launch $capture $width]
    if {$key ni $keys} {
      lappend keys $key
    }
    set result($key,$corner) [list $delay $spread]
    set without_rc($key,$corner) $unannotated
  }
  close $channel
}
foreach bus {store_pointer fifo_pointer} {
  foreach lane {u_lane_a u_lane_b u_lane_c u_lane_d} {
    if {[llength [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $keys $bus] $lane]] != 1} {
      puts "gray: FAIL no result for $bus of $lane"
      incr failures
    }
  }
}

# TABLE
set header {Bus Instance From To Bits {Delay slow} {Delay fast} {Spread slow} {Spread fast} Result}
set rows {}
foreach key [lsort -index 0 -decreasing [lsort -index 1 $keys]] {
  lassign $key bus instance launch capture width
  set cells [list $names($bus) "``$instance``" $launch $capture $width]
  set verdict Pass
  set values {}
  foreach corner $corners {
    if {![info exists result($key,$corner)]} {
      puts "gray: FAIL no $corner result for $bus of $instance"
      incr failures
      set verdict FAIL
      lappend values - -
      continue
    }
    lappend values {*}$result($key,$corner)
  }
  foreach index {0 2} {
    set delay [lindex $values $index]
    set spread [lindex $values [expr {$index + 1}]]
    set corner [lindex $corners [expr {$index / 2}]]
    if {[info exists without_rc($key,$corner)] && $without_rc($key,$corner)} {
      puts "gray: FAIL $bus of $instance at $corner: drivers without RC on its paths: $without_rc($key,$corner)"
      incr failures
      set verdict FAIL
    }
    if {$delay ne "-" && $delay > $delay_limit} {
      puts "gray: FAIL $bus of $instance at $corner: delay $delay ns over $delay_limit ns"
      incr failures
      set verdict FAIL
    }
    if {$spread ne "-" && $spread > $spread_limit} {
      puts "gray: FAIL $bus of $instance at $corner: spread $spread ns over $spread_limit ns"
      incr failures
      set verdict FAIL
    }
  }
  lappend cells [lindex $values 0] [lindex $values 2] [lindex $values 1] [lindex $values 3] $verdict
  lappend rows $cells
}

proc rule {widths} {
  join [lmap width $widths { string repeat = $width }] "  "
}
proc row {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-*s" $width $cell]
  }
  string trimright [join $text "  "]
}
set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach cells $rows {
    set width [expr {max($width, [string length [lindex $cells $column]])}]
  }
  lappend widths $width
}

proc wrap {text} {
  set lines {}
  set line ""
  foreach word $text {
    if {$line ne "" && [string length "$line $word"] > 80} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  join [concat $lines [list $line]] "\n"
}

set channel [open $out w]
puts $channel "Gray-coded buses"
puts $channel "================"
puts $channel ""
puts $channel [wrap "Each Gray-coded bus is timed flat from its launching registers to the first\
  stage of its synchronizer, on $netlists with $parasitics. The delay of a bit counts\
  from its launching register's clock pin, as the bound on the crossing does. The\
  spread is the latest arrival less the earliest at the synchronizer's D pins, clock\
  latency included. The store pointer's nine bits are its Gray count and the\
  wrapped flag. A bus passes with a delay of at most $delay_limit ns and a spread\
  of at most $spread_limit ns at both corners, and only if every driver on its\
  bits' paths and in its launch clock's tree has parasitics. Times are in ns."]
puts $channel ""
puts $channel [rule $widths]
puts $channel [row $widths $header]
puts $channel [rule $widths]
foreach cells $rows {
  puts $channel [row $widths $cells]
}
puts $channel [rule $widths]
close $channel

puts [format "gray: %d buses, table in %s" [llength $rows] $out]
if {$failures} {
  puts "gray: FAIL, $failures limits or results"
  exit 1
}
puts "gray: PASS"
