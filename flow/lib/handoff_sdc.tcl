foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# SIGNED-OFF CONSTRAINTS
# The budgets count from the register nearest the mean arrival of the built tree. The
# timer keeps the nets it reduced for that search, so the parasitics are read again.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF_FILE)
set raw $::env(RAW_FILE)
write_sdc -no_timestamp -digits 6 $raw

# RESOLVED BUDGETS
# A budget with a reference pin counts from that pin's arrival, early for -min and late
# for -max. On the ideal clock the arrival is added to an input delay and taken off an
# output delay.
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set channel [open $raw]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set resolved {}
set references {}
foreach line $lines {
  if {![regexp $pattern $line -> command direction delay options pin_name ports]} {
    lappend resolved $line
    continue
  }
  set side [expr {[regexp { -max( |$)} " $options"] ? "max" : "min"}]
  set pin [get_pins $pin_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "the reference pin $pin_name has [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  dict set references [get_name $clocks] $pin_name
  set sign [expr {$direction eq "input" ? 1 : -1}]
  lappend resolved [format "%s %.6f %s %s" $command [expr {$delay + $sign * $arrival}] $options $ports]
}
if {![dict size $references]} {
  puts "handoff_sdc: no budget counts from a reference pin"
}

set channel [open $::env(OUT) w]
foreach line $resolved {
  puts $channel $line
  if {$line eq "current_design $::env(BLOCK)"} {
    dict for {clock pin_name} $references {
      set pin [get_pins $pin_name]
      puts $channel [format "# %s budgets resolved at %s, early %.6f ns, late %.6f ns" $clock $pin_name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
close $channel
puts "handoff_sdc: wrote $::env(OUT) with [dict size $references] clocks resolved"
