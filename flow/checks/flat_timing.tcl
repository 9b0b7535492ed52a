source [file join [file dirname [file dirname [info script]]] lib setup.tcl]
source $flow_dir/checks/flat_design.tcl

load_flat
set mode $::env(MODE)
set report $::env(OUT).rpt

# REPORTS
report_checks -path_delay max -group_path_count 10 -format summary > $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format summary >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report

# DRIVERS WITHOUT RC
# Every constrained endpoint is judged, not only the reported paths, so a driver fails
# the run once any path through it, clock pins included, has a slack.
set missing [missing_rc]
set judged {}
foreach {name class} $missing {
  set object [object_of $name]
  set slacks [list [get_property $object slack_max]]
  if {$clock_tree_built} {
    lappend slacks [get_property $object slack_min]
  }
  if {[has_slack [lindex $slacks 0]] || [has_slack [lindex $slacks end]]} {
    dict set judged $name $class
    puts "flat: FAIL $name has no RC and lies on a judged path ($class), slack [join $slacks " and "] ns"
  }
}
set channel [open $::env(OUT).rc w]
foreach {class count} [rc_classes $missing] {
  set on_path [llength [lsearch -all -exact [dict values $judged] $class]]
  puts $channel [format "%-6s %-5s %6d %6d  %s" $mode $corner $count $on_path $class]
}
close $channel

# SUMMARY
# Before the tree the clocks are ideal and hold is not yet repaired, so hold is shown
# but only judged on the built tree.
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set verdict pass
if {$setup_wns < 0} {
  set verdict fail
}
if {$hold_wns < 0 && $clock_tree_built} {
  set verdict fail
}
if {[dict size $judged]} {
  set verdict fail
}
set line [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f %6d %6d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [dict size $missing] [dict size $judged] $verdict]
puts "flat: $line"
puts "flat: drivers without RC: [rc_text $missing]"
set channel [open $::env(OUT).summary w]
puts $channel $line
close $channel
