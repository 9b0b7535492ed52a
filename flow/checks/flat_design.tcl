set lanes {u_lane_a u_lane_b u_lane_c u_lane_d}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "flat: cannot read '$path'"
  }
}

# LIBRARIES AND NETLISTS
# Each lane is read as its netlist and not as its timing view, so that paths run on
# through it. The lane's Liberty views are left out for that reason.
proc read_flat_design {} {
  foreach name {LANE_NETLIST TOP_NETLIST} {
    need_file $::env($name)
  }
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($::corner).lib
  read_liberty $::sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$::sram_corner($::corner).lib
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier rxdsp_top
  foreach lane $::lanes {
    if {[llength [get_cells -quiet $lane]] != 1} {
      error "flat: no instance $lane"
    }
  }
}

# PARASITICS
# A level's file serves each of its instances. Placement estimates leave some nets
# without parasitics, and the summaries count them.
proc read_flat_parasitics {} {
  foreach name {LANE_SPEF TOP_SPEF} {
    need_file $::env($name)
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  puts "flat: parasitics $::env(PARASITICS): top [file tail $::env(TOP_SPEF)], lanes [file tail $::env(LANE_SPEF)]"
}

proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
    error "flat: no count of unannotated drivers"
  }
  return $count
}

# CONSTRAINTS
# The SDC is read after the parasitics, since behind the tree its port budgets count
# from the registers' mean clock arrival.
proc read_flat_constraints {} {
  need_file $::env(SDC_FILE)
  set ::clock_tree_built $::env(CLOCK_TREE)
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$::env(MODE) eq "func"} {
    lane_crossings
  }
}

# LANE CROSSINGS
# The top's constraints end the error return and configuration crossings at the lane
# pins, where its view of the lane holds their registers. Flat, the paths run on to
# the lane's registers, so the 4.0 ns bound is taken through the pins instead. The
# lane's own crossings come from its constraints, one lane at a time.
proc lane_crossings {} {
  foreach lane $::lanes {
    set smp [get_clocks smp_[string index $lane end]]
    set held [get_pins "$lane/err_value* $lane/err_seq* $lane/err_toggle $lane/cfg_data* $lane/cfg_toggle"]
    set_max_delay 4.0 -ignore_clock_latency -through $held
    set_false_path -hold -through $held

    set store_pointer_sync [get_pins $lane/*u_sync_write_pointer*sync_stage1*/D]
    set_max_delay 1.0 -ignore_clock_latency -from [get_clocks txclk] -to $store_pointer_sync
    set_false_path -hold -from [get_clocks txclk] -to $store_pointer_sync

    set recent_rows [get_pins $lane/*u_tx_store*recent*pairs*/CLK]
    set_max_delay 4.0 -ignore_clock_latency -from $recent_rows -to $smp
    set_false_path -hold -from $recent_rows -to $smp

    set fifo_entries [get_pins $lane/*u_skew_fifo*word*value*/CLK]
    set_max_delay 4.0 -ignore_clock_latency -from $fifo_entries -to [get_clocks rxclk]
    set_false_path -hold -from $fifo_entries -to [get_clocks rxclk]
  }
}

proc load_flat {} {
  read_flat_design
  read_flat_parasitics
  read_flat_constraints
  if {[info exists ::env(EDIT_FILE)] && $::env(EDIT_FILE) ne ""} {
    need_file $::env(EDIT_FILE)
    puts "flat: edits from [file tail $::env(EDIT_FILE)]"
    source $::env(EDIT_FILE)
  }
}
