proc report_stage {name} {
  set file $::results/$name.timing.rpt
  estimate_parasitics -placement
  puts "timing: see $file"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 10 -format summary > $file
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 10 -format summary >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area
}

# One line of figures for the run table
proc report_summary {name} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
  }
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  puts [format "summary: stage %s cells %d wns %.3f tns %.3f hold %.3f" $name $cells $wns $tns $hold]
}
