proc report_stage {name {parasitics placement}} {
  set file $::results/$name.timing.rpt
  if {$parasitics ne "keep"} {
    estimate_parasitics -$parasitics
  }
  puts "timing: see $file"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 10 -format summary > $file
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 10 -format summary >> $file
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area
}

# One line of figures for the run table, and one a corner where several are loaded
proc report_summary {name} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
  }
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  puts [format "summary: stage %s cells %d wns %.3f tns %.3f hold %.3f" $name $cells $wns $tns $hold]
  if {[llength $::repair_corners] > 1 && $::clock_tree_built} {
    foreach corner $::repair_corners {
      puts [format "summary: stage %s corner %s wns %.3f tns %.3f hold %.3f hold_tns %.3f" $name $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
  }
}
