source [file join [file dirname [file dirname [info script]]] lib setup.tcl]
source $flow_dir/checks/flat_design.tcl

load_flat

# BUSES
# Name, instance, launch and capture clocks, bit count, and the D pins of the first
# synchronizer stage
set buses {}
foreach lane $lanes {
  set pair [string index $lane end]
  lappend buses [list store_pointer $lane txclk smp_$pair 9 \
    [get_pins -quiet $lane/*u_sync_write_pointer*sync_stage1*/D]]
  lappend buses [list fifo_pointer $lane smp_$pair rxclk 6 \
    [get_pins -quiet -hierarchical *u_align*u_sync_write_pointer_${pair}*sync_stage1*/D]]
}

# Early and late arrival of the launch clock's rising edge, over both data edges
proc arrivals {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![string match "($clock ^)*" $line]} continue
    foreach {edge times} [lrange $line 2 end] {
      if {[scan $times {%f:%f} low high] == 2} {
        lappend early $low
        lappend late $high
      }
    }
  }
  if {![llength $late]} {
    error "gray: no arrival of $clock at [get_full_name $pin]"
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# DRIVERS WITHOUT RC
# A bus is judged on the data paths of its bits and on the tree of its launch clock,
# whose latency the spread counts.
set missing [missing_rc]
puts "gray: $corner drivers without RC: [rc_text $missing]"
set clock_drivers {}
foreach driver [dict keys $missing] {
  set object [object_of $driver]
  if {[has_slack [get_property $object slack_max]]} {
    foreach clock [get_property $object clocks] {
      dict lappend clock_drivers [get_name $clock] $driver
    }
  }
}

# DELAY AND SPREAD
# The delay of a bit runs from its launching register's clock pin to the D pin, as the
# bound with -ignore_clock_latency counts it. The spread is the latest late arrival
# less the earliest early arrival over the bits, clock latency included.
set channel [open $::env(OUT).rows w]
foreach bus $buses {
  lassign $bus name instance launch capture width pins
  if {[llength $pins] != $width} {
    error "gray: $name of $instance has [llength $pins] synchronizer bits, expected $width"
  }
  set delays {}
  set earliest {}
  set latest {}
  set unannotated {}
  if {[dict exists $clock_drivers $launch]} {
    set unannotated [dict get $clock_drivers $launch]
  }
  foreach pin $pins {
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] != 1} {
      error "gray: no bounded path to [get_full_name $pin]"
    }
    set end [lindex $ends 0]
    foreach point [get_property $end points] {
      set point_pin [get_full_name [get_property $point pin]]
      if {[dict exists $missing $point_pin]} {
        lappend unannotated $point_pin
      }
    }
    set clock [get_name [get_property $end startpoint_clock]]
    if {$clock ne $launch} {
      error "gray: [get_full_name $pin] is launched by $clock, expected $launch"
    }
    set start [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]] -filter "is_register_clock"]
    if {[llength $start] != 1} {
      error "gray: no clock pin at the start of the path to [get_full_name $pin]"
    }
    lassign [arrivals [lindex $start 0] $launch] latency_early latency_late
    lassign [arrivals $pin $launch] early late
    lappend delays [expr {$late - $latency_late}]
    puts [format "gray: %s bit %s clock %.3f to %.3f, arrival %.3f to %.3f" $corner [get_full_name $pin] $latency_early $latency_late $early $late]
    lappend earliest $early
    lappend latest $late
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
  set unannotated [lsort -unique $unannotated]
  foreach driver $unannotated {
    puts "gray: $corner $name of $instance runs through $driver, which has no RC ([dict get $missing $driver])"
  }
  set row [format "%s %s %s %s %d %.3f %.3f %d" $name $instance $launch $capture $width $delay $spread [llength $unannotated]]
  puts "gray: $corner $row"
  puts $channel "$corner $row"
}
close $channel
