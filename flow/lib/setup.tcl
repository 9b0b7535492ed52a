set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
foreach settings {setup clock eco} {
  source $flow_dir/$::env(BLOCK)/$settings.tcl
}
set_thread_count $::env(THREADS)

# CORNERS
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

proc macro_lefs {} {
  set lefs {}
  foreach master $::macro_masters {
    if {[string match RM_IHPSG13_* $master]} {
      lappend lefs $::sram_dir/lef/$master.lef
    } else {
      lappend lefs $::env(ABSTRACT_DIR)/$master.lef
    }
  }
  return $lefs
}

proc macro_libs {corner} {
  set libs {}
  foreach master $::macro_masters {
    if {[string match RM_IHPSG13_* $master]} {
      lappend libs $::sram_dir/lib/${master}_$::sram_corner($corner).lib
    } else {
      lappend libs $::env(ABSTRACT_DIR)/${master}_$corner.lib
    }
  }
  return $libs
}

proc read_physical {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
}

proc read_timing {corners} {
  if {[llength $corners] == 1} {
    read_liberty $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corners).lib
    foreach lib [macro_libs $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Cells that only the scan steps or the RTL wrappers place
set dont_use_cells {sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dllrq_1 sg13g2_sighold sg13g2_dfrbp_2}

# Behind the tree the port budgets count from the mean clock arrival (at_mean_arrival),
# so the SDC is read after the parasitics that set that arrival.
set clock_tree_built 0
set repair_corners {slow fast}

# RC CORNERS
# The kit's extraction rules are nominal. Each corner's timing takes the capacitance of
# its RC corner, 12 % above nominal at slow and 12 % below at fast, as sign-off does; at
# nominal RC the routed repair had kept up to 0.35 ns less in hand than sign-off then
# read on the top's long nets.
array set rc_capacitance {slow 1.12 fast 0.88 typ 1.0}

proc corner_spef {nominal corner file} {
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $text line value unit]} {
    error "parasitics: no C_UNIT in $nominal"
  }
  set scaled [format "*C_UNIT %g %s" [expr {$value * $::rc_capacitance($corner)}] $unit]
  set channel [open $file w]
  puts -nonewline $channel [string map [list $line $scaled] $text]
  close $channel
}

# The platform's RC settings give the vias a tenth of the kit's resistance, which left
# the top's long nets up to 0.35 ns faster than sign-off reads them. The extraction
# takes each cut layer's resistance from the kit's technology LEF.
proc kit_via_resistances {} {
  set channel [open $::platform_dir/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  set found {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $channel
  if {[dict size $found] == 0} {
    error "parasitics: no cut layer resistance in the technology LEF"
  }
  return $found
}

proc read_extracted {corners} {
  dict for {layer ohms} [kit_via_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  set nominal $::results/extracted.[pid].spef
  write_spef $nominal
  foreach corner $corners {
    set file $::results/extracted.[pid].$corner.spef
    corner_spef $nominal $corner $file
    if {[llength $corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
    file delete $file
  }
  file delete $nominal
}

proc read_constraints {{parasitics ""} {corners ""}} {
  if {$corners eq ""} {
    set corners $::corner
  }
  source $::platform_dir/setRC.tcl
  switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted { read_extracted $corners }
  }
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::dont_use_cells
  if {[info exists ::repair_dont_use]} {
    set_dont_use $::repair_dont_use
  }
}

proc repair_design_options {} {
  set options {}
  if {[info exists ::max_wire_length]} {
    lappend options -max_wire_length $::max_wire_length
  }
  if {[info exists ::repair_slew_margin]} {
    lappend options -slew_margin $::repair_slew_margin
  }
  return $options
}

proc load_stage {name {corners ""} {parasitics ""}} {
  if {$corners eq ""} {
    set corners $::corner
  }
  read_db $::results/$name.odb
  read_timing $corners
  read_constraints $parasitics $corners
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
