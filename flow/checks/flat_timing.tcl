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
set line [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f %6d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [unannotated_drivers] $verdict]
puts "flat: $line"
set channel [open $::env(OUT).summary w]
puts $channel $line
close $channel
