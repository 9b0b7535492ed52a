set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "handoff_sdc: FAIL $message"
}

# STAND-ALONE TEXT
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
  fail "the constraints source another file"
}
foreach word {at_mean_arrival mean_clock_arrival -reference_pin /opt/signoff} {
  if {[string first $word $text] >= 0} {
    fail "the constraints still hold '$word'"
  }
}

# FRESH SESSION
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)

# PARASITICS
# Every net with a load must be annotated, and the file must name nothing that the
# netlist lacks
sta::redirect_string_begin
read_spef $::env(SPEF_FILE)
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  puts -nonewline $messages
  fail "the parasitics do not match the netlist"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -of_objects $driver] : [get_nets $name]}]
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr bare
  }
}
if {$bare} {
  fail "$bare loaded nets have no parasitics"
}

# READING
# Every message that reading the file gives must also have come up in the sign-off run,
# which read the project's constraints on the same layout.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
set known {}
set channel [open $::env(SIGNOFF_LOG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\[WARNING STA-(\d+)\] SDC line \d+, (.*)$} $line -> number message]} {
    dict set known [list $number $message] 1
  }
}
close $channel
set warnings 0
foreach line [split $messages "\n"] {
  if {[regexp {^Error} $line]} {
    fail "reading the constraints gave an error"
  } elseif {[regexp {^Warning (\d+): .* line \d+, (.*)$} $line -> number message]} {
    incr warnings
    if {![dict exists $known [list $number $message]]} {
      fail "a warning that the sign-off run did not give: $line"
    }
  } elseif {[string trim $line] ne ""} {
    fail "an unexpected message while reading: $line"
  }
}
puts "handoff_sdc: read with $warnings warnings, each also given in the sign-off run"

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SIGN-OFF SLACK
# Every timing end must keep the slack that the sign-off run gave it, in this mode
# and corner, to a picosecond.
set signed {}
set channel [open $::env(SIGNOFF_FACTS)]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role port slack end
  set key [list $side $end]
  if {![dict exists $signed $key] || $slack < [dict get $signed $key]} {
    dict set signed $key $slack
  }
}
close $channel
if {![dict size $signed]} {
  fail "no slack in $::env(SIGNOFF_FACTS)"
}

set found {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [expr {[$end slack] * 1e9}]
    set key [list $side [get_full_name [$end pin]]]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} {
      dict set found $key $slack
    }
  }
}

set worst_gap 0.0
set missing 0
dict for {key slack} $signed {
  if {![dict exists $found $key]} {
    incr missing
    continue
  }
  set worst_gap [expr {max($worst_gap, abs([dict get $found $key] - $slack))}]
}
set extra [expr {[dict size $found] - [dict size $signed] + $missing}]
if {$missing || $extra} {
  fail "$missing ends of the sign-off run are not timed here, and $extra are timed here only"
}
if {$worst_gap > 0.001} {
  fail [format "an end's slack is %.4f ns away from the sign-off run's" $worst_gap]
}
puts [format "handoff_sdc: %d ends against the sign-off run, largest difference %.6f ns, setup %+.3f ns, hold %+.3f ns" \
  [dict size $signed] $worst_gap [worst_slack -max] [worst_slack -min]]

if {[llength $failures]} {
  exit 1
}
puts "handoff_sdc: PASS"
