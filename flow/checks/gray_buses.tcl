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
  foreach pin $pins {
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] != 1} {
      error "gray: no bounded path to [get_full_name $pin]"
    }
    set end [lindex $ends 0]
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
    lappend earliest $early
    lappend latest $late
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
  set row [format "%s %s %s %s %d %.3f %.3f" $name $instance $launch $capture $width $delay $spread]
  puts "gray: $corner $row"
  puts $channel "$corner $row"
}
close $channel
